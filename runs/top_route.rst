carpo_md clock tree and routing, first pass (not finished)
==========================================================

The top went through its clock tree and global route, and detailed routing
was stopped at 8 violations when the session's time ran out. There is no
routed top database, GDS or sign-off run yet. Engine figures here rest on
views written from the engine's clock-tree database (estimates).

Clock tree. The divider flops, their clock buffers, the clock muxes and the
inverter that synthesis put ahead of each clock buffer sit beside the clock
port, in SLVT and upsized, and a BUFx16f root buffer follows each clock mux.
The engine clock pins, the SRAM clock pins and ``clk_qtr_out`` are taken off
the net before the tree; afterwards each SRAM and ``clk_qtr_out`` get a copy of
the nearest leaf buffer, and two buffers form the engine trunk (engine clock
pins at about 130 ps at SS). One BUFx4 on the ``clk_core`` root delays the
core tree towards the divided trees.

.. list-table:: Clock latency from the clk_core port after the tree, ps (placement parasitics, one corner a session)
   :header-rows: 1

   * - clock
     - SS mean (range)
     - FF mean (worst)
   * - ``clk_core``
     - 319 (up to 355)
     - 198 (234)
   * - ``clk_half``
     - 299 (295 to 305)
     - 182
   * - ``clk_qtr``
     - 342 (335 to 400)
     - 219 (267)

Setup +1.1 ps and hold +37 ps at SS, hold +10 ps at FF. ``clk_core`` misses the
350 ps insertion limit by 5 ps at its latest registers. Crossing skews at FF,
from a run without the M5 clock-wire setting: core to half 57 ps, half to core
57 ps, core to qtr 34 ps, qtr to core 65 ps.

The tree step added 4,845 hold buffers. With both corners in one session the
divided clocks take their latency up to the divider from the other corner,
which is the trap that ``signoff help closing`` describes; one-corner sessions
showed only 825 real hold misses at FF. The next run should repair hold from
one-corner views of the divided clocks.

Global route ended with 129 overflow (M2 22, M3 8, M4 45, M6 25), at the
channel's east mouth (x 150 to 155 um, y 80 to 90 um) and west of the snapshot
SRAM. ORFS's global-route script stops with GRT-0116 in its incremental pass
whenever overflow remains, so ``make top-route`` fails as written; this pass
used a scratch global-route script and then the flow's detailed route
(4,922, 569 and then 8 violations). A routing-resource reduction over the
channel made the overflow worse at the west edge and was taken out.

Next: widen the channel's east mouth or move the collector's cells out of it,
repair hold per corner, then route, fill and run the full sign-off.
