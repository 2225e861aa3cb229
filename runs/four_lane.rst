Four-lane speed grade
=====================

The speed grade is the released RTL with four rate lanes in each engine,
built as the levels ``md_engine_lanes4`` and ``carpo_md_lanes4`` in the
released block's outline, pins and budgets. ``make signoff-lanes4`` builds
it in folders of its own (``build/md_engine_lanes4``, ``build/carpo_md_lanes4``
and their ``_eco`` and ``_views`` folders), and ``make signoff`` still builds
the released block.

What changed
------------

- RTL. ``LANES`` comes from the define ``CARPO_LANES`` (default 2), and
  ``CARPO_LANES4`` selects the module headers ``md_engine_lanes4`` and
  ``carpo_md_lanes4``, with the engines instantiated under that name. Only
  the speed grade's design files (``designs/*_lanes4.json``) and flow settings
  (``flow/md_engine_lanes4``, ``flow/carpo_md_lanes4``) set them. Each header
  is written out in full, since sign-off finds a design's modules, and renames
  its top for the mutants, by their text. A first form that built the names
  from macros left every mutant of the top unapplied (0 of 30 caught in CI).
  The released headers keep their lines and columns, so that the source
  positions that synthesis records do not move.
- The testbench instantiates ``carpo_md``, so the speed grade's top stands in
  it through an adapter of that name (``tests/benches``), as
  ``dut.u_lanes4``. Both speed-grade levels are tested there.
- Workload and most-bins pictures of 16 x 8 CTUs, with all four engines in
  flight for 44 of the 56 gaps that the bench averages (CARPO-MD
  specification, Throughput measurement).
- Flow. The speed grade reads the released settings with its own names and
  defines. Its engine has 3,095 flops after synthesis, 12 more than two lanes
  (the plan estimated 16), so its four chains hold 774 or 773::

     [INFO FLW-0023] scan: 3095 flops in 4 chains of at most 774

- Engine ECO. The scan-out port buffers were placed on chains 0 and 2 by
  number, which fitted the released engine. At four lanes the chain ends
  differ. The first ECO buffered chains 0 and 2, whose nets there still
  carried the ports' names, and the netlist then wrote each as the port
  itself, so sign-off failed equivalence (17 registers of the binarizer),
  structure (two loops) and electrical (``scan_out[1]`` meets logic
  unbuffered). The ECO now buffers every scan-out port whose net also carries
  logic and renames a net that keeps its port's name. The released engine
  still gets chains 0 and 2, and its ECO database came out byte for byte as
  in release 1.1 (netlist and DEF, rerun from the development build's routed
  engine). At four lanes it buffers chain 1::

     ECO scan-out buffer on chain 1

- Own checks and make entries follow ``PART`` (``lanes2`` or ``lanes4``), with
  their own build folders and report names. The floorplan and scan check
  holds each engine's chains to its own ``SCAN_MAX_LENGTH``, and a pin-order
  check compares the speed grade's pin order with the released one.

Both synthesized netlists of the released block are byte for byte those of
release 1.1. We synthesized them from a checkout at the release run's path,
since the netlists record absolute source paths, with ``md_engine.v`` and
``carpo_md.v`` as committed here (sha256 ``1e1c4737...`` for the engine,
``fd6a9e3c...`` for the top).

Engine
------

The engine's floorplan was kept. Placement reached 69.1% of the core against
68.1% at two lanes, global routing had no overflow (M2 at 59.5% of its
tracks against 58.3%), and timing closed with the released flow, so nothing
gave a cause to change it. The worst paths at placement run from the FIFO's
read position into the binarizer's stage registers, not through the rate
lanes' adder tree:

.. code-block:: text

   u_binarizer.stage_info[47]$_SDFFCE_PN0P_/D (SDFHx1_ASAP7_75t_R) 1036.56  989.78   46.78 (MET)

.. list-table:: Engine setup slack at SS through the flow (ps)
   :header-rows: 1

   * - stage
     - ``md_engine``
     - ``md_engine_lanes4``
   * - detailed placement
     - +83.1
     - +46.8
   * - after the tree and its repair
     - +64.7
     - +28.1
   * - global route, after repair
     - +8.4
     - +2.3 (from -39.8)
   * - final report
     - -5.2
     - -5.0
   * - ECO on extracted wires, before and after its repair
     - -5.2 and +5.7
     - -5.0 and +6.2

Top
---

The top was built with the released settings and the speed grade's engine
views. Placement met timing with more margin than at two lanes, and the
tree and global routing came out close to the released top:

.. list-table:: Top setup slack at SS through the flow (ps)
   :header-rows: 1

   * - stage
     - ``carpo_md``
     - ``carpo_md_lanes4``
   * - detailed placement
     - +194.6
     - +225.1
   * - after the tree
     - -53.1
     - +109.3
   * - global route
     - +69.0
     - +43.1

The top's ECO sized more slew drivers than at two lanes (51 against 28),
all on the extracted wires, with none left over the limit::

   [INFO FLW-0086] 178 pins over 288 ps before sizing
   [INFO FLW-0089] 51 drivers sized; 0 pins over 320 ps on the extracted wires

Pin order
---------

The pin-order check of ``make signoff-lanes4`` at ``b698a66`` failed:

.. code-block:: text

   PIN ORDER FAIL: 508 of 537 pins differ between runs/reports/carpo_md_lanes4_pins.csv and runs/reports/carpo_md_pins.csv

Every pin kept its side and its group's span, which the floorplan script
fixes, but the pin placer orders the pins inside each span by the
placement, and four lanes change the placement. A drop-in needs every pin
at its released place, so the speed grade's top now places each signal pin
from the released pin order (``flow/carpo_md_lanes4/pins.tcl``) and leaves
the pin placer nothing to place. The placer drew the released M6 pins 69 nm
long where ``place_pin`` draws 70 nm, so the script draws each M6 shape again
from the die edge. On the speed grade's own database before pin placement
(``3_1_place_gp_skip_io.odb`` of that run), every one of the 535 signal pin
shapes then equals release 1.1's, layer and box. The top built in that run,
and every figure below that comes from it, has the pin placer's order.

Results
-------

``make signoff-lanes4`` at ``b698a66`` (``THREADS=8``, development build,
``build/`` reused) passed 13 of its 16 steps. It failed ``signoff_top``
(SIGNOFF FAIL carpo_md_lanes4, 27 passed; failed: gatesim, slack,
electrical), ``pin_order`` and ``flat_timing`` at SS:

.. code-block:: text

   SIGNOFF PASS md_engine_lanes4: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF FAIL carpo_md_lanes4 (not signed off): 27 passed; failed: gatesim, slack, electrical; not applicable: frozen, antenna, rebuilt, record
   FAIL spread_clk_core 91.4 80
   FAIL insertion_clk_core 351.7 350
   FLAT TIMING PASS FF (0 failed, 0 open, 121 s)

The table below gives the figures of the release runs at ``7912d8e`` (run
record "Release 1.2") for both parts. The released block's figures are those
of release 1.1, since its databases came out byte for byte the same.

.. list-table:: The two parts side by side
   :header-rows: 1

   * - figure
     - ``carpo_md`` (2 lanes)
     - ``carpo_md_lanes4`` (4 lanes)
   * - cells per engine (placed, and logic without the flow's buffers)
     - 22,139 and 19,864
     - 22,567 and 20,228
   * - flops per engine
     - 3,083
     - 3,095
   * - engine utilization, placed and final
     - 68.1% and 71.2%
     - 69.1% and 72.3%
   * - flat utilization of the top's core, placed and final
     - 52.8% and 55.7%
     - 53.4% and 56.7%
   * - engine setup / hold at SS
     - +6.8 / +31.3 ps
     - +18.2 / +32.7 ps
   * - engine setup / hold at FF
     - +305.6 / +7.3 ps
     - +288.9 / +0.55 ps
   * - top setup at SS, hold at FF (func, shift)
     - +147.1, +2.5 and +2.5 ps
     - +60.7, +15.7 and +15.7 ps
   * - flat setup at SS, hold at SS and FF
     - +8.5, +17.1 and +2.5 ps
     - +21.9, +32.7 and +0.5 ps
   * - spread of all ``clk_core`` sinks, SS / FF (80)
     - 66.1 / 49.7 ps
     - 62.0 / 38.8 ps
   * - worst crossing skew, SS / FF (80)
     - 63.7 / 42.5 ps (2,885 pairs)
     - 46.5 / 35.5 ps (2,896 pairs)
   * - insertion at SS, ``clk_core`` / ``clk_half`` / ``clk_qtr``
     - 335.8 / 290.7 / 360.7 ps
     - 335.9 / 295.2 / 364.9 ps
   * - engine clock skew at its pin (sign-off)
     - 40.6 ps
     - 24.5 ps
   * - latency, latency run and rated input (bound 32)
     - 30 and 26 core cycles
     - 22 and 30 core cycles
   * - ``bench_ctu_cycles`` (workload)
     - 11,833
     - 10,535
   * - ``bench_maxbins_ctu_cycles`` (most bins, goal 13,600 at four lanes)
     - 18,142
     - 11,096
   * - power on the workload, TT (engine)
     - 77.9 mW (14.9 mW)
     - 80.4 mW (15.4 mW)
   * - IR drop, worst rail, engine / top
     - 1.14% / 0.42%
     - 0.80% / 0.48%
   * - SLVT share of all cells
     - 10.6% of 105,740
     - 10.4% of 108,601
   * - scan flush
     - 4 + 20 chains
     - 4 + 20 chains, 838 bits each

Second attempt at closure
-------------------------

Each fix below is set only in the speed grade's part files, and the shared
scripts skip it where the setting is absent, so the released block builds
exactly as before. Each was tried on the routed databases of the run above
(commit ``0e1a2e4``), in build folders of its own.

Engine clock. The tree builder groups the engine's leaf clock gates four to
a buffer on estimated wires. On the routed engine, one gate hung on a
third-level buffer and five leaf buffers came out late, the worst with 14 ps
of wire from its parent. With the signoff SPEF at SS, the gates' clock pins
spread from 136.1 to 190.3 ps, and a gate's registers follow it one gate
delay later:

.. code-block:: text

   136.1 u_gate.u_icg_leaf93 ('clkbuf_3_0__f_clk_core', 'BUFx12_ASAP7_75t_SL') n=9 regs 162.0..162.5
   190.3 u_gate.u_icg_leaf173 ('clkbuf_leaf_51_clk_core', 'BUFx12_ASAP7_75t_SL') n=12 regs 218.4..218.9

Changing the tree builder's clustering (``-macro_clustering_max_diameter 20``,
``-balance_levels``) gave a tree identical to the first. The engine's ECO now
moves each gate more than 8 ps from the gates' median arrival to a nearby
leaf net whose arrival, with the routed wire per um, comes closer to it
(``flow/md_engine/gate_balance.tcl``). It moved 16 gates::

   [INFO FLW-0092] 233 clock gates from 145.7 to 204.0 ps at SS, median 172.1; 58 leaf nets, 0.24 ps/um
   [INFO FLW-0094] 16 clock gates moved

.. list-table:: Engine clock sinks at SS, wires extracted with the kit's rules (ps)
   :header-rows: 1

   * - sinks
     - before the ECO
     - after
   * - clock gates' pins
     - 136.2 to 190.5
     - 153.5 to 174.7
   * - gated registers
     - 162.1 to 219.1
     - 174.8 to 199.0
   * - all sinks, spread
     - 82.9
     - 51.6

Top slew. The top's back end sets ``CORNERS = slow``, so its ECO judged slew
at SS alone. Read at SS and FF, the same ECO sees the FF pins that sign-off
failed, 345.9 ps on loads of ``place1737``, a BUFx24 with 130 load pins. Its
loads are now cut along the net into groups of at most 40, and each group
but the one nearest the driver gets a BUFx12f at its centre::

   [INFO FLW-0097] split: eco_split_04988 drives 32 of the 130 loads of net1735 (345.9 ps)

The ECO moved the ``clk_qtr`` reset synchronizer's flops next to their clock
leaf, which at four lanes lies 120 um east of their inverter and their
output's loads. The inverter now moves with them, and their output gets a
BUFx4 beside the flop.

Shift hold. Routing took 12 ps from the shift sessions' estimate (+9.3 ps
after repair, -3.2 ps at sign-off), so the speed grade repairs shift hold
with 25 ps of margin where func keeps 10.

On the trial databases, flat timing passed at both corners, and a top-only
analysis on its extracted wires found no pin over the slew limit at SS or
FF (func hold at FF +3.96 ps, as before):

.. code-block:: text

   PASS spread_clk_core 65.4 80
   PASS insertion_clk_core 343.3 350
   PASS setup_wns 12.6 0
   PASS hold_wns 17.3 0
   FLAT TIMING PASS SS (0 failed, 0 open, 143 s)
   FLAT TIMING PASS FF (0 failed, 0 open, 134 s)

The trial top was the earlier build with its pin placer's order and the
earlier engine views, so these figures are only a guide. The release run
below rebuilds both levels from committed files.

Gate-level backpressure run. The failure on the synthesized netlist comes
from the testbench's shared random state, not from the netlist (run record
"Testbench, mutants and the launch-edge fault", Shared random state of the
testbench). The testbench is held unchanged, so the miss stays listed.

Third attempt at closure
------------------------

``THREADS=8 SIGNOFF_FLAGS=--release make signoff-lanes4`` from a clean clone
of ``c823505`` (the code of ``0e1a2e4``) passed 15 of its 16 steps. It was
the first sign-off run on a release build of the top. The engine gave SIGNOFF
PASS md_engine_lanes4 (28 passed), and flat timing passed at both corners,
which closes the clock spread and insertion of the second attempt:

.. code-block:: text

   PASS spread_clk_core 61.1 80
   PASS insertion_clk_core 335.0 350
   PASS setup_wns 21.9 0
   PASS hold_wns 31.2 0
   FLAT TIMING PASS SS (0 failed, 0 open, 57 s)
   FLAT TIMING PASS FF (0 failed, 0 open)

Shift hold held too (+15.7 ps at FF, where the pending row expected a miss).
The top's sign-off failed on slew, clock slew and the record's cell area
(2,495.3 um2 against 2,407.4 recorded at ``b698a66``, outside the
record's band of 48.1), besides the listed
gate-level miss:

.. code-block:: text

   fail slew/func/SS: 3 pins over; worst _23844_/A 0.5578 ns (at most 0.32), hold5275/Y 0.5377 ns (at most 0.32)
   fail slew/func/TT: 60.081 ps (at most 60), u_dec_out.out_left$_SDFF_PN0_/CLK; 1 of 2701 pins over

Both were left by the ECO. In this build, hold repair had put an HB4
(``hold5275``) between the ``clk_qtr`` reset synchronizer's first flop and
its inverter. The ECO moved the flops and the inverter 135 um east to their
clock leaf and left the hold buffer behind, so it drove the inverter across
that distance. Its slews were judged on the wires from before the move, so
the ECO did not see them. It now walks back from the second flop's D to the
first flop and moves every buffer and inverter on the way.

The clock pin belongs to one of three decision-port flops that a ``clk_qtr``
leaf BUFx12 drives over 90 um of wire. Sign-off judges clock slew at the
typical corner, which the ECO did not load. Most of the slew is in the wire,
so a stronger driver helps only a little (TT, on the routed wires):

.. list-table:: Slew at ``u_dec_out.out_left`` CLK, TT, by leaf driver
   :header-rows: 1

   * - driver
     - slew
     - arrival
   * - BUFx12 (built)
     - 60.1 ps
     - 297.3 ps
   * - BUFx16f
     - 57.3 ps
     - 293.1 ps
   * - BUFx24
     - 56.6 ps
     - 296.0 ps

The speed grade's ECO now also loads the typical corner, with the engine's
typical view, and gives the driver of every net with a standard register's
clock pin over 54 ps there (90% of the limit, as for data slew) the next
stronger drive until the net is under it, or its strongest. Macros' clock
pins and the moved synchronizer's net are left out, since sign-off does not
judge the first and the second has no wires yet. Rerun on the same routed
top, the ECO reported::

   [INFO FLW-0095] _23844_ moved beside the synchronizer
   [INFO FLW-0095] hold5275 moved beside the synchronizer
   [INFO FLW-0100] 1 clock nets with a register clock pin over 54 ps at typ
   [INFO FLW-0102] clock slew: clkbuf_4_1_0_clkbuf_root_qtr_net BUFx12_ASAP7_75t_SL -> BUFx24_ASAP7_75t_SL, clknet_4_1_0_clkbuf_root_qtr_net 60.1 -> 56.6 ps at typ

and sign-off of that top then passed electrical and clocks, with only the
listed gate-level miss open (setup +60.7 ps at SS, hold +15.7 ps at FF).
Flat timing of it passed at SS with a ``clk_core`` spread of 62.0 ps and
insertion of 335.9 ps. Both fixes are set in the speed grade's part file
only (``TOP_CLOCK_SLEW_TARGET``, and ``TOP_SYNC_BUFFER`` as before), so the
released block builds as before. The release run of the fixed commit is in
the run record "Release 1.2".

What is open
------------

The release run of ``7912d8e`` (run record "Release 1.2") rebuilt both
levels from a clean clone and passed 15 of its 16 steps. The engine gave
SIGNOFF PASS md_engine_lanes4, flat timing passed at SS and FF with nothing
open, and every own check passed. The top's sign-off passed 29 checks and
failed only the gate-level simulation, so the speed grade is not signed off.
Two items stay in ``signoff/pending``:

- The top's backpressure run fails on the synthesized netlist from every
  start, because the testbench's processes share one random state (section
  Second attempt at closure). This stays until the testbench may change.
- Survivor 27 of the top's mutants (run record "Testbench, mutants and the
  launch-edge fault").

CI (``.ci/run`` in a clean clone of ``010c0d4`` with an empty ``HOME``)
passed 14 of 14 steps in 1,360 s, against 1,348 s before this work. The
speed grade's design and bench checks run beside the released block's
function checks and took 32 s each. In a clean clone of ``13b95b2`` (the
release commit with its reports), on the 15-core machine of the release
runs, CI passed 14 of 14 steps in 773 s, the speed grade's checks in 19 s
each.

The released block was not rebuilt during the development of the speed
grade, because its synthesized netlists and its engine's ECO database came
out byte for byte as in release 1.1; the release runs of ``0e1a2e4`` and
``7912d8e`` rebuilt it and confirmed that (run record "Release 1.2").
