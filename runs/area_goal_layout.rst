Layout at the area goal of 41,790 um2
=====================================

The layouts of ``69d5f2c`` missed sign-off at every level by a few ps and
filled the top's core to 61.4% at the end against the target of 54%, in a
die held at the old area goal of 36,760 um2 (record "Latency repair laid
out"). The die-area goal now follows 54% of that design's routed area
(22,470.6 um2), at most 41,790 um2. This record covers the floorplan for it,
the flow changes for the misses, a trial layout of the released part at
``db7b540`` and the layout of both parts that followed.

Floorplan
---------

The die takes the largest outline of whole rows and sites at 1.2:1 within
the goal. The growth goes into the engine strips, so that the channel stays
near the plan's 8 um and the east strip near its 50 um.

.. list-table::
   :header-rows: 1

   * - item
     - ``69d5f2c``
     - now
   * - die
     - 209.952 x 174.96 um, 36,733 um2
     - 223.884 x 186.57 um, 41,770 um2 (goal 41,790)
   * - engine strip
     - 144.18 x 41.58 um (152 core rows)
     - 149.58 x 44.28 um (162 core rows)
   * - channel, east strip
     - 7.76 um, 45.5 um
     - 8.52 um, 54.0 um
   * - engine strip after placement, 2 / 4 lanes
     - 68.8% / 70.9%
     - 62.7% / 64.7% (target 60% to 72%)
   * - flattened utilization, placed / final, 2 lanes
     - 58.0% / 61.4%
     - 51.3% / 54.4%
   * - flattened utilization, placed / final, 4 lanes
     - 59.3% / 62.9%
     - 52.5% / 55.7%

Flow changes
------------

- Engine: setup is repaired 10 ps over zero from the tree on
  (``SETUP_SLACK_MARGIN``), which also keeps hold buffers off paths with
  less. The ECO gains a step on the extracted wires: every path under 20 ps
  at SS gets smaller hold cells where hold at the cell's output stays over
  10 ps, and SLVT cells. At ``69d5f2c`` sign-off read -0.7 ps on a port path
  and -13.7 ps at four lanes behind a 136 ps hold buffer that the tree's
  hold repair had put ahead of a 67-load buffer.
- Top ECO: the func hold cells at FF also go in front of macro pins, placed
  3 um outside the macro's halo (the line-buffer SRAM's write data read
  -5.6 ps at FF at ``69d5f2c``).
- Top clock: one SLVT BUFx12 ahead of the engines' clock pins instead of
  two, since the engines' context SRAMs were the latest ``clk_core`` sinks
  in flat timing (352.2 ps, spread 81.5 ps).

The trial at ``db7b540``
------------------------

``make signoff`` of the released part at ``db7b540`` (the latency repair's
RTL, one update bin per cycle; the four-lane trial was stopped to give the
machine to the next run) gave:

- ``md_engine``: SIGNOFF OPEN on its latency rows alone, setup +22.9 ps at
  SS and hold +7.8 ps. The ECO step put 45 cells into SLVT. Its own
  extraction read -11.9 ps before the step and +22.6 ps after it.
- ``carpo_md``: SIGNOFF FAIL on two items. Setup and hold passed in every
  mode and corner (the top's final report read -25.5 ps before the ECO,
  from ``u_clocks.div_hold[0]`` into ``u_picture.err_count_export[24]``,
  and its SLVT step took it to +59.9 ps):

  .. code-block:: text

     fail slew/func/SS: 5 pins over; worst u_clocks.div_qtr$_DFF_P_/D 0.3824 ns (at most 0.32)
     fail rule/M6.AUX.3: 1 of 'M6 may not bend' at (20.60, 88.77) in carpo_md; stock blocks have none

- Flat timing: ``clk_core`` spread 82.1 ps and insertion 351.3 ps at SS
  (limits 80 and 350). The earliest sinks were now the engines' clock gates
  (269.2 ps) and the latest the arbiter's registers (351.3 ps).
  ``clk_half`` read 354.2 to 407.6 ps, against 285.8 to 331.1 ps at
  ``69d5f2c``.
- Passed: floorplan, levels (54.1% flattened at the end), hand-off, checks
  and their faults, the divider on the netlist.

Each failure had a cause in the flow, mended for the next run:

- The divider's next-state gate (an OAI21x1, its strongest drive) sat in
  the channel, 110 um from ``div_qtr`` beside the clock port. The slew
  split took only nets of eight loads or more. A net of fewer loads that is
  over the limit now gets a buffer beside its driver for its far loads
  (``8ccfd01``).
- The bent M6 shape was the top VSS strap of engine 1. The engine pulls its
  M6 straps 0.3 um back from the core edges, and in the 164-row strip the
  top strap ends 52 nm inside the M6 enclosure of a VIA56 on the M5 strap
  at 0.348 um. The engine's ECO now moves each strap end out over its vias
  (``a3780fb``). The other engines have the same shape, and the deck's
  windows had sampled only one.
- The divided clocks' root buffers are made beside their muxes before the
  divider moves next to the clock port. Placement had put the muxes 105 um
  east in the channel, so 22 fF of wire lay between each mux and its
  buffer. The buffers now follow their muxes (``bb79470``).

The layout of both parts
------------------------

The layout of both parts is of ``a3780fb``, which also carries the update
walk of up to two bins a core cycle (3,689 flops at 2 lanes, 3,802 at 4)
and the three fixes above. ``make signoff`` and ``make signoff-lanes4``
ran in clean clones at seven threads each.

.. list-table:: Sign-off of the layout of ``a3780fb``
   :header-rows: 1

   * - level
     - verdict
     - setup / hold (ps)
     - other figures
   * - ``md_engine``
     - OPEN on the listed latency rows alone
     - +18.9 SS / +9.4 FF
     - 3,686.8 um2 of cells, IR drop 1.11%, 16.3 mW, DRC 0 judged
   * - ``carpo_md``
     - OPEN on the listed latency rows alone
     - +43.9 SS / +12.9 FF
     - 2,544.8 um2 of cells, IR drop 1.48%, 84.3 mW, DRC 0 judged
   * - ``md_engine_lanes4``
     - OPEN on the listed latency rows alone
     - +21.3 SS / +8.9 FF
     - 3,825.0 um2 of cells, IR drop 1.13%
   * - ``carpo_md_lanes4``
     - FAIL on IR drop (1.53% on VDD) in the full run, before its row was
       listed; open on slew (listed) and the latency rows
     - +32.1 SS / +9.5 FF
     - slew 347.3 ps at ``div_qtr``'s D, IR drop 1.53%, 86.5 mW, DRC 0 judged

Flat timing passed in both parts:

.. list-table:: Flat timing, ``clk_core``, SS
   :header-rows: 1

   * - part
     - insertion (ps)
     - spread (ps)
     - setup / hold (ps)
     - worst crossing skew (ps)
   * - 2 lanes, ``db7b540``
     - 351.3
     - 82.1
     - +24.2 / +18.2
     - 74.7
   * - 2 lanes, ``a3780fb``
     - 337.6
     - 69.5
     - +18.9 / +25.9 (+9.4 at FF)
     - 52.5
   * - 4 lanes, ``a3780fb``
     - 347.0
     - 75.8
     - +22.7 / +20.8 (+8.4 at FF)
     - 55.7 (72.9 at FF)

The root buffers beside their muxes brought ``clk_half`` to 324.1 ps at
its latest (407.6 ps at ``db7b540``), and with it the core floor, which
follows ``clk_qtr``. The top's final report read -107.6 ps of setup before
the ECO in the released part, again from ``u_clocks.div_hold`` into
``u_picture``'s export registers across the die, and the ECO's SLVT step
(228 cells) left +28.1 ps on its extraction and +43.9 ps in sign-off. Its
hold step gave 35 delay cells at FF, none at macro pins this time.

The four-lane top kept one slew miss. The divider's next-state gate again
sat in the channel, and the ECO's own extraction read its net at
301.8 ps, so the new split, which acts only above the limit, left it.
Sign-off read 347.3 ps. A split of every few-load net over the ECO's
target of 288 ps would take this net too, and no run has tried that yet. The row
``carpo_md_lanes4:electrical`` lists it.

The four-lane engine's sign-off inside ``make signoff-lanes4`` could not
start, because a sign-off run of the stopped attempt still held its folder.
It ran again on its own (SIGNOFF OPEN on the latency rows alone), and the
top's sign-off after it. That run read a static IR drop of 1.53% on VDD at
the top (limit 1.5%), at the middle of the northern engine, where the
released part's top reads 1.48%. The first top run had read 0.47%, without
the engines' power, whose sign-off report it could not read. The engines'
M6 straps join the top's M7 pairs every 10.8 um across strips that are now
44.28 um tall, and the four-lane engine draws 16.8 mW against 16.3. A denser
M7 grid over the engines would lower it and needs a new layout. The row
``carpo_md_lanes4:ir`` lists it, and ``signoff run --only ir,electrical``
with the updated list reads both items as open.

Not run: mutants and coverage, which sign-off refuses while the latency run
fails, and gate-level simulation with delays.
