carpo_md routed, first full sign-off and flat timing
=====================================================

The first pass of the top's back end stopped with 129 overflow and 4,845 hold
buffers (run record "carpo_md clock tree and routing, first pass"). This pass
took the top to GDS twice. The first routed top was read with a full
sign-off run and with the project's flat timing, and the second build carries
the fixes that those two runs called for.

Hold buffers and congestion
---------------------------

The back end now repairs at the slow corner alone, and hold at the fast
corner gets an OpenROAD session of its own (flow/carpo_md/hold.tcl). With both
corners in one session, a divided clock took the slow corner's latency up to
its divider at the fast corner too, which is the trap that ``signoff help
closing`` describes. The arbiter gap between the engines and the SRAMs grew
from 8 to 14 um, so that the registers facing the engines' east edges no
longer spill into the channel's mouth.

.. list-table::
   :header-rows: 1

   * - figure
     - first pass
     - first routed top
   * - hold buffers, slow corner in the tree step
     - 4,845 (both corners loaded)
     - 871
   * - hold buffers, fast-corner session
     - none
     - 924
   * - global-route overflow
     - 129
     - 0
   * - detailed-route violations by iteration
     - stopped at 8
     - 4,949, 431, 235, 16, 1, 1, 0 (23 minutes on 8 threads)
   * - setup WNS at SS, global route / final (flow's own report)
     - +1.1 ps after the tree
     - +110 ps / +132 ps

Clock tree
----------

After the tree, one BUFx4 at the ``clk_core`` root took the core registers
in the east strip to 373 ps at SS, over the 350 ps limit, so it was taken out.
The divider flops moved from the root buffer's output to the clock mux's,
one buffer earlier, which brought ``clk_qtr`` from 411 to 393 ps. The
engines' clock trunk takes the clock from the mux through a root buffer of its
own (figures at SS after the tree, placement parasitics, one corner loaded).

First routed top, sign-off
--------------------------

``signoff run signoff/carpo_md.toml`` on a copy of the first routed top gave
SIGNOFF FAIL with 21 checks passing, among them DRC (32,721 markers, all in
rules that stock blocks break too), LVS, routing, grid, placement, mutants
and levels. The failures and their causes:

- The ``clk_qtr`` mux net kept the port's name after ``clk_qtr_out`` was
  moved to its own leaf buffer, and every written netlist took that net for
  the port. equiv, rtl, gatesim, power and IR failed on the resulting loop.
  pre_cts.tcl now renames the net.
- Four ports met logic with no buffer (``scan_clk``, ``scan_in[1]``,
  ``scan_in[3]``, ``scan_out[1]``). The chains are stitched after the flow
  buffers the ports, and ``buffer_ports`` skips ``scan_clk``, which func holds
  by case analysis. post_cts.tcl now buffers every such port.
- Shift-mode hold missed by up to 69 ps at 856 to 970 endpoints. In shift,
  ``scan_clk`` reaches the divided trees without the divider's delay, so
  chains that pass from ``clk_half`` or ``clk_qtr`` registers into ``clk_core``
  ones see the capture clock late. Two more hold sessions repair shift at SS
  and FF.
- Structure and crossings asked for reasons for the AXI fields that the
  register map leaves unused and for the engines' constant record bits
  127:124. They are listed in the configuration.

First routed top, flat timing
-----------------------------

``make flat-timing`` on the same top (with the flow's own extracted SPEF,
since sign-off could not extract from the looped netlist) gave:

::

  PASS insertion_clk_core 346.8 350
  PASS insertion_clk_half 285.6 420
  PASS insertion_clk_qtr 358.4 420
  FAIL skew_clk_core_to_clk_core 86.5 80
  FAIL skew_clk_core_to_clk_qtr 121.9 80
  FAIL skew_clk_qtr_to_clk_core 119.7 80
  clk_core_to_clk_qtr setup 121.9 u_collector.hand_data[121] -> u_dec_out.dec_data[121]
  clk_core_to_clk_core setup -86.5 u_engine0/u_mem_port.mem_req -> u_mem_arbiter.ram_wd[109]

The core tree reached the arbiter's and collector's registers in the east
strip at 227 ps, while ``clk_qtr`` reached the decision registers at 351 to
358 ps and the engines' own registers sat up to 347 ps. post_cts.tcl now
raises every core leaf that lies more than 60 ps ahead of ``clk_qtr``'s mean,
with a tree buffer that drives the leaf's registers behind a hold buffer sized
to the gap.

Second build
------------

With those fixes the top was built again from the tree on (``make top-final``,
commit ``8e66151``). The floor delayed 181 core leaves, and the hold sessions
now time shift as well.

.. list-table::
   :header-rows: 1

   * - figure
     - first routed top
     - second build
   * - ``clk_core`` after the tree, SS, mean / max (placement parasitics)
     - 256 / 314 ps
     - 335 / 348 ps
   * - hold buffers: tree step (SS), func at FF, shift at SS, shift at FF
     - 871, 924, none, none
     - 530, 999, 420, 508
   * - global-route overflow
     - 0
     - 0
   * - setup WNS at SS, global route / final (flow's own report)
     - +110 / +132 ps
     - +85 / +88 ps
   * - detailed-route violations by iteration
     - 4,949 to 0 in 7
     - 5,271, 464, 246, 12, 4, 4, 0

Flat timing of the second build (``make flat-timing``, sign-off's SPEF for
the top and for each engine instance, one corner a session) passed at both
corners:

::

  PASS insertion_clk_core 346.4 350
  PASS insertion_clk_half 292.7 420
  PASS insertion_clk_qtr 372.3 420
  PASS setup_wns 2.2 0
  PASS hold_wns 4.9 0
  PASS skew_clk_core_to_clk_core 28.9 80
  PASS skew_clk_core_to_clk_half 47.4 80
  PASS skew_clk_core_to_clk_qtr 55.0 80
  PASS skew_clk_half_to_clk_core 47.5 80
  PASS skew_clk_qtr_to_clk_core 77.5 80
  FLAT TIMING PASS SS (0 failed, 106 s)
  PASS hold_wns 3.6 0
  PASS skew_clk_qtr_to_clk_core 27.6 80
  FLAT TIMING PASS FF (0 failed, 121 s)

The margins are thin: ``clk_core`` insertion is 3.6 ps under its limit (the
latest sinks are the engines' context SRAM clock pins), and the worst
``clk_qtr`` to ``clk_core`` crossing has 2.5 ps of skew to spare at SS. Flat
hold inside the engines is 3.6 ps at FF, against 5.6 ps when the engine is
timed alone.

Skew is judged on the paths between registers, capture against launch. The
spread of every ``clk_core`` sink is wider: 237 ps at the snapshot SRAM's
clock pin and 245 ps at the divider's hold registers, against 346 ps at the
engines' context SRAMs, 109 ps in all. Among the 2,000 worst paths of each
check, the largest ``clk_core`` skew is 28.9 ps; paths beyond those were not
sampled.

Sign-off of the second build
----------------------------

``signoff run signoff/carpo_md.toml --record`` on the second build gave
SIGNOFF FAIL with 28 checks passing, among them equiv, rtl, gatesim,
crossings, electrical, DRC (33,277 markers, all in rules that stock blocks
break too), LVS, IR (0.38% VDD, 0.42% VSS), power (65.4 mW on the workload at
TT), mutants (30 of 30, 18 of 20) and levels. Setup at SS was +88.3 ps. Two
checks failed:

::

  fail hold/shift/TT: -0.045028 ns (at least 0), scan_in[3] to u_picture.cand_count[27]$_SDFF_PP0_/SI; 2 of 6657 endpoints miss
  fail slew/func/TT: 88.753 ps (at most 60), u_rst_sync_qtr.rst_sync_meta$_DFF_PN0_/CLK; 2 of 2701 pins over

The port delays of ``scan_in`` count from the mean ``scan_clk`` arrival, and
the first flops of chains 1 and 3 sit on leaves that the core floor delayed,
so the hold sessions' 10 ps margin at placement did not survive routing, and
TT had no session of its own. The ``clk_qtr`` reset synchronizer's two flops
were placed beside the reset port at the channel's west end, 97 um from the
leaf buffer that also clocks the decision registers in the east.

Both are mended by a scripted ECO on the routed top (``make top-eco``,
flow/carpo_md/eco.tcl): two HB4 between each top chain's input buffer and its
first flop's SI, and the two synchronizer flops moved next to their leaf
buffer. Every other cell stays locked; the changed nets are routed again
incrementally, and the flow's final report and GDS stages follow.

The first ECO run left two of its new nets without wires: they were made
before the incremental global route started, so the router had no guides for
them, and the detailed router reported no violation. Sign-off's parasitics
check found them. The script now makes its edits after the incremental start
and fails on any changed net left unrouted; its second run routed clean
(200, 36, 29, 0 violations by iteration).

Final top
---------

Flat timing of the ECO database (``make flat-timing``, commit ``6138b48``):

::

  PASS insertion_clk_core 346.4 350
  PASS insertion_clk_half 292.8 420
  PASS insertion_clk_qtr 354.8 420
  PASS setup_wns 2.2 0
  PASS hold_wns 18.1 0
  PASS skew_clk_core_to_clk_core 28.3 80
  PASS skew_clk_core_to_clk_half 48.7 80
  PASS skew_clk_core_to_clk_qtr 53.0 80
  PASS skew_clk_half_to_clk_core 48.8 80
  PASS skew_clk_qtr_to_clk_core 56.6 80
  FLAT TIMING PASS SS (0 failed, 136 s)
  PASS hold_wns 5.2 0
  PASS skew_clk_half_to_clk_core 41.5 80
  FLAT TIMING PASS FF (0 failed, 137 s)

With the reset synchronizer beside its leaf, ``clk_qtr`` reaches at most
354.8 ps and its worst crossing into ``clk_core`` has 56.6 ps of skew. The
setup figure is the engine's own path (+2.2 ps, as when it is timed alone).
``make flat-timing-fault`` fails as it should on a copy of the netlist whose
engine clock buffer is weakened (``insertion_clk_core`` 742.3 ps,
``skew_clk_core_to_clk_core`` 424.0 ps).

The scan flush passes through all 20 chains of the final netlists (4 at the
top, 4 in each engine, 835 bits each), SLVT is 10.4% of 106,017 cells over
all levels, and the flattened utilization is 55.4% of the top's core
(``make levels``; both checks fail on their broken databases with
``make levels-faults``).

Final sign-off
--------------

``signoff run signoff/carpo_md.toml --record`` on the ECO database gave
``SIGNOFF PASS carpo_md: 30 passed``, with the engine's own run passing
under levels.

.. list-table::
   :header-rows: 1

   * - figure
     - second build
     - ECO database
   * - setup WNS, func, SS
     - +88.3 ps
     - +89.5 ps
   * - hold WNS, shift, SS / TT / FF
     - -14.3 / -45.0 / -37.4 ps (2 endpoints)
     - +18.1 / +10.3 / +4.1 ps
   * - hold WNS, func, FF
     - +5.2 ps
     - +5.2 ps
   * - worst clock slew at a register, TT (limit 60 ps)
     - 88.8 ps (2 pins)
     - 34.3 ps
   * - DRC (76 of 378 windows)
     - 0 judged, 33,277 stock markers
     - 0 judged, 33,305 stock markers
   * - IR drop, VDD / VSS (limit 1.5%)
     - 0.38% / 0.42%
     - 0.38% / 0.42%
   * - power on the workload at TT
     - 65.4 mW
     - 65.4 mW
   * - cell area, own cells
     - 2,359.7 um2
     - 2,360.5 um2

Sign-off also records ``clock_skew_ns`` = 0.310 ns for the top's own
registers. It carries no bar there and was not broken down in this pass.
