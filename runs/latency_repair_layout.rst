Latency repair laid out
=======================

CUs of few candidates missed the latency bound at and below the rated input
in both parts, because each short CU waited for the serial fetch, binarize,
rate, cost and settle of the CU before it (record "Latency of few-candidate
CUs"). The neighbour stage, which prices a candidate's own bins while the CU
before settles, held the bound at 2 lanes for most-bins CUs but did not fit
the outline of the time (record "Latency repair: the neighbour stage"). This
record covers the engine and floorplan that carry it now, and the one layout
run of each part on them.

Changes
-------

The engine is that of the neighbour stage (``0b74d8a``) with four changes to
the update walk and the mode map, each found by tracing the inputs that
still missed:

- A snapshot gives way to a copy at any burst, the walk's finder goes from a
  crossing node straight to the shallowest inside node at its corner, and
  walk reads of the mode map go ahead of mode-map writes to the other half
  (``0b74d8a``).
- Mode-map write jobs get a waiting entry behind the running one, which
  fetches and the write-back see through the forwarding paths (``26a3ae6``).
  In 256 x 64 a winning 64x64's 16-unit write no longer holds the next CTU's
  second CU.
- The finder stays two nodes ahead through a ready entry, and the context
  unit takes its next command in the last cycle of a walk or copy
  (``d15dd45``).
- The walk reads the map in a fetch's idle last cycle and during write-back
  phases, and a snapshot holds its next burst while a copy is about to be
  asked for (``copy_near``, ``1e87fbf``).

The engine has 3,677 flops (3,135 in the released engine) and 3,790 at 4
lanes, and synthesizes to 3,801 um2 with its SRAMs (3,347) and 3,920 at 4
lanes (``make engine-synth`` at ``69d5f2c``). So the floorplan was redrawn.
The die grows to its area goal, and the engine strip takes the rest of the
room from the west strip, the arbiter gap and the snapshot SRAM's margin
(``4b50250``, ``49f57aa``, ``cb1cce4``):

.. list-table:: Floorplan
   :header-rows: 1

   * - item
     - released
     - now
   * - die
     - 207.36 x 172.80 um, 35,832 um2
     - 209.952 x 174.96 um, 36,733 um2 (goal 36,760)
   * - engine strip
     - 127.224 x 41.04 um
     - 144.18 x 41.58 um
   * - west strip, arbiter gap
     - 25 um, 14 um
     - 20 um, 10 um
   * - engine strip after placement, 2 / 4 lanes
     - 70% / 71% (flow report)
     - 68.8% / 70.9% (target 60% to 72%)

Layout runs
-----------

Two runs came before the layout of this tree, each stopped or superseded
once it had shown a fault of the flow on the new die.

``fe8f242`` put the engine of ``0b74d8a`` in a strip of 137.862 um. The
four-lane engine filled it to 72.4% after placement, which the floorplan
check fails, so the strip was widened. The released part went on to the end
as a trial of the top's flow on the new die. Its top read SIGNOFF FAIL on
two items beside the listed latency rows. Flat timing read a ``clk_core``
spread of 139.8 ps at SS (limit 80) and 409.7 ps of insertion (limit 350):

.. code-block:: text

   clk_core       17525    269.8    316.8    409.7    139.8
   clk_half         488    390.3    422.0    431.3     41.0
   clk_qtr          134    408.8    412.5    417.2      8.4

The divided clocks came 65 ps later than in the released layout, and the
core floor, which stands a fixed lead under ``clk_qtr``, took the top's
registers with them. Synthesis puts an inverter between each divider flop
and its clock buffer. The clock tree step moves the divider cells beside the
root buffer but left the inverters where placement had put them, 76 and
84 um east at the centre of the divider logic's loads (38 um in the released
layout). Those two long nets added the delay. The same spot left the
divider's data loads 75 um from the last cell of its delay chain, an HB3,
which gave them 378 ps of slew at SS (limit 320). So the inverters now join
the divider cells, and a BUFx4 ends the delay chain (``f5c2aad``). On the
four-lane top of ``cb1cce4`` the tree step then read ``clk_qtr`` at a mean
of 350 ps at SS instead of 429, and the core floor at 295 instead of 374,
close to the released layout's 352 and 297.

``cb1cce4`` (its tops continued at ``f5c2aad``) had the strip of 144.18 um
and the engine of this tree but for
the finder's encoding. Detailed routing of both tops stuck at 66 to 68
violations for eight iterations, all at the engines' east edge
(x = 164.4 um), where the M7 supply pair at 164.1 to 165.3 um crossed it:

.. code-block:: text

   violation type: Metal Spacing
           srcs: net:VDD net:engine_mem_wdata\[103\]
           bbox = (164.4830, 55.1040) - (164.5080, 55.1360) on Layer M6

The M7 pairs now start at an offset of 3.5 um instead of 2.0, which leaves
the edge 1.2 um short of the next pair, about as in the released layout.
The engine's sign-off of that run failed its equivalence check: synthesis
had recoded ``find_depth`` one-hot under its own name (bits 0 to 3 for the
RTL's 0 and 1), so bit 0 compared unequal and 697 registers behind it went
unmatched. The finder's state and depth now keep their binary encoding
(``fsm_encoding = "none"``, ``443cf21``), and the engine has 3,677 flops.

Latency
-------

.. list-table:: Worst judged latency of the latency run in core cycles (bound 32), ``make check-lanes``
   :header-rows: 1

   * - RTL
     - inputs
     - 2 lanes
     - 4 lanes
     - 6 lanes
   * - released engine (``d1a3e37``)
     - 34
     - 170, 16 of 33 judged miss
     - 134, 15 of 28
     - 134
   * - neighbour stage and faster walk (``0b74d8a``)
     - 34
     - 64, 2 of 33
     - 82, 2 of 28
     - 46
   * - this tree (``cb1cce4``)
     - 35
     - 80, 1 of 34
     - 74, 2 of 28
     - 42, 1 of 25

The 35th input, ``latency_single_mix_3840x8``, is a row of 60 CTUs one unit
high with one candidate of the ordinary mix per CU. A review showed that four
CTUs hide the steady state of such a row, so it was added. At ``cb1cce4``
the 256 x 8 row reads 32 and the 3840 x 8 row 80, and over 17 draws of the
profile the worst is 98. Each CTU's pricing copy waits for the walk of the
CTU before it, and walks start every 69.9 core cycles on average against the
64 of a CTU's candidates, so ``cand_ready`` holds the sender from CTU 4 on.
At 4 lanes a CU of one candidate gets 4 core cycles while the loop from one
settle to the next takes 6 (74 in 64 x 64, 70 in 256 x 64). These are the
listed misses.

Throughput is unchanged by the later changes: 10,372 core cycles per CTU on
the workload and 11,061 on the most-bins picture at 2 lanes (11,565 and
17,849 with the released engine), 10,096 and 10,124 at 4 lanes.

The last_row run
----------------

With the snapshot giving way at any burst, the inverted ``last_row`` compare
delayed only a walk that nothing in a four-CTU row waits for, and
``latency_last_row_256x8`` no longer caught it. The run now plays
``latency_last_row_320x8`` (record "The last-row fault and the last_row
run"), which reads 30 and 22 core cycles at 2 and 4 lanes and 50 and 42 with
the fault (RTL of ``cb1cce4``).

The power-on reset check
------------------------

The first layout of the neighbour stage (``e2fd2ac``) failed 12 gate-level
runs of the top's final netlist at 12.8 ns with "dec_valid high while
clk_qtr is in reset (3 edges)", and the top's ECO for a split reset net was
suspected. A rebuilt simulation showed the ECO's buffers connected as
intended. The divider starts in a random state, and in 3 of its 64 states
``clk_qtr`` rises once less before the first sync pulse than the bench's
copy, which counted edges from power-on. ``dec_valid`` cleared at the
block's second edge, as specified, while the bench had counted three. The
same error came on 1 of 40 random starts of the synthesized netlist and on 2
of 240 of the released final netlist. The bench now counts the power-on
reset's edges from the first sync pulse (``caebaf8``). A ``dec_valid``
without its reset still fails ``reset_qtr`` mid-traffic, and 40 random starts
of the failing netlist pass. The ECO's split-net buffering (``fe8f242``)
stays.

The layout of this tree
-----------------------

Both parts were laid out from clean clones of ``69d5f2c`` (``make signoff``
at eight threads, ``THREADS=7 make signoff-lanes4`` beside it). Global
routing had no overflow in any level, and detailed routing of both tops
ended at 0 violations in four iterations. The engine's ECO stopped twice on
DRT-1231 (a pin without an access point at ``u_rate.sum_base[9]``) and
routed clean on its third attempt, after the nets of the two flops were
routed anew. Every level fails sign-off on timing by a few picoseconds:

.. list-table:: Sign-off at ``69d5f2c``
   :header-rows: 1

   * - level
     - verdict
     - setup at SS
     - hold at FF
     - other figures
   * - ``md_engine``
     - FAIL on slack; bench, coverage, mutants and gatesim open
     - -0.7 ps, ``mem_gnt`` to ``u_mem_port.mem_wdata[39]``, 1 of 7,845
     - +8.7 ps
     - 3,651.6 um2 of cells, 16.3 mW, IR drop 1.19%, DRC 0 judged,
       equivalence passed
   * - ``md_engine_lanes4``
     - FAIL on slack
     - -13.7 ps, ``u_context.step[1]`` through a hold buffer (136 ps) and a
       buffer of 67 loads to the neighbour stage's cost registers, 3 of
       8,084
     - +9.5 ps
     - 3,784.5 um2, 16.9 mW, IR drop 1.21%
   * - ``carpo_md``
     - FAIL on slack and faults
     - +57.7 ps
     - -5.6 ps at the line-buffer SRAM's ``wd_in[127]`` and 7 more of its
       data pins
     - 2,522.9 um2 of own cells, 84.3 mW, IR drop 1.07%, DRC 0 judged
   * - ``carpo_md_lanes4``
     - FAIL on slack, electrical and faults
     - +128.4 ps
     - -3.0 ps at the line-buffer SRAM's ``wd_in[64]``
     - slew 321.5 ps at three pins (limit 320), 86.7 mW, IR drop 1.10%

The engines' setup misses and the tops' hold misses at the SRAM's data pins
are left for an ECO. The top's ECO gives no delay cell to a macro pin, and
the engine's ECO has no setup step. The faults items errored because Icarus
refused a reference to ``update_valid`` ahead of its declaration in
``md_context``, which also stopped the four-state and divider checks of
``make checks``. ``5bfa9c9`` moves the declaration. ``make checks
check-faults`` passes there at both widths, and ``signoff run --only
faults`` on both tops passed 3 of 3 at ``cd21542``.

Flat timing failed by a little in both parts, since the wider engine's
context SRAMs are clocked latest:

.. code-block:: text

   clk_core       17953    270.7    314.6    352.2     81.5
        352.2 u_engine2/u_context.u_ram.u_macro/wclk

The released part read a ``clk_core`` spread of 81.5 ps at SS (limit 80),
352.2 ps of insertion (limit 350) and hold -5.6 ps at FF, and the four-lane
part 86.8 ps, 360.1 ps, setup -16.7 ps at SS and hold -3.0 ps at FF. The
divided clocks are balanced (``clk_half`` spread 45.3 ps and ``clk_qtr``
17.5 ps at SS in the released part), and every crossing's skew is inside
the limit of 80 ps at both corners in both parts.

The flattened design fills 58.0% of the top's core after placement and
61.4% at the end in the released part, 59.3% and 62.9% at four lanes,
against the target of 54% held to 50% to 58%, so ``make levels`` fails in
both parts and the floorplan check fails the four-lane top. Neither can be
listed, since the sign-off list takes no floorplan item.
Hand-off, the divider tables on the final netlists, the floorplan of the
other levels, the scan flush and the faults of the own checks passed. The
four-lane pin-order check failed against the pin order of the earlier die,
since the east edge has moved. Every signal pin keeps its side, layer and
height (the supply pins on M7 moved 1.5 um east with the straps), and against
the released part's new pin order the four-lane part passes (537 pins,
``scripts/pin_order.tcl`` on both ``runs/reports`` files).

Not done: an ECO for the setup and hold misses, a full sign-off at
``5bfa9c9`` or later, and the coverage and mutants that sign-off refuses
while the latency run fails.
