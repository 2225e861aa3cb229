Runs
====

.. list-table::
   :header-rows: 1

   * - run
     - stage reached
     - setup WNS (ps)
     - TNS (ps)
     - hold
     - overflow
     - DRC
     - area (um2, std cells)
     - record
   * - engine, first placement
     - detailed placement
     - -184
     - -20,083
     - 64 misses (no tree)
     - not routed
     - not routed
     - 3,540 (68.3%)
     - md_engine placement at 1,111 ps
   * - engine, configuration registered (``make engine-place``, b232294)
     - detailed placement
     - +83
     - 0
     - 64 misses (no tree)
     - not routed
     - not routed
     - 2,881 (68%)
     - md_engine placement at 1,111 ps
   * - top (``make top-place``, b232294)
     - detailed placement
     - +35
     - 0
     - 0
     - not routed
     - not routed
     - 2,009 own, 52.9% flattened
     - carpo_md placement at 1,111 ps

   * - engine routed (``make engine-final``, 50b49a6), full sign-off
     - GDS
     - +2.1 (SS)
     - 0
     - +36.5 SS, +5.5 FF
     - 0
     - 0 (12,611 stock markers)
     - 3,012 (70.6%)
     - md_engine clock tree, routing and first full sign-off

   * - top clock tree and routing, first pass (b3f7173)
     - detailed route stopped
     - +1.1 (SS, after the tree)
     - 0
     - +37 SS, +10 FF
     - 129
     - 8 route violations when stopped
     - 2,009 own
     - carpo_md clock tree and routing, first pass
   * - engine ECO database (``make engine-eco``, 10cb0df), full sign-off
     - GDS, SIGNOFF PASS
     - +2.2 (SS)
     - 0
     - +35.8 SS, +5.6 FF
     - 0
     - 0 (12,629 stock markers)
     - 3,012 (70.6%)
     - md_engine ECO for slew and scan-out port buffers
   * - top, first routed (1e2689e), full sign-off on a copy
     - GDS, SIGNOFF FAIL (10 checks)
     - +131.8 (SS)
     - 0
     - -69.4 shift, FF
     - 0
     - 0 (32,721 stock markers)
     - 2,225 own
     - carpo_md routed, first full sign-off and flat timing
   * - top, second build (``make top-final``, 8e66151), full sign-off
     - GDS, SIGNOFF FAIL (slack, clocks)
     - +88.3 (SS)
     - 0
     - -45.0 shift, TT (2 endpoints)
     - 0
     - 0 (33,277 stock markers)
     - 2,360 own
     - carpo_md routed, first full sign-off and flat timing
   * - top, second build, flat timing with four engines
     - flat timing PASS at SS and FF
     - +2.2 (SS)
     - 0
     - +4.9 SS, +3.6 FF
     - not applicable
     - not applicable
     - not applicable
     - carpo_md routed, first full sign-off and flat timing
   * - top ECO database (``make top-eco``, 6138b48), full sign-off
     - GDS, SIGNOFF PASS
     - +89.5 (SS)
     - 0
     - +4.1 shift FF, +5.2 func FF
     - 0
     - 0 (33,305 stock markers)
     - 2,361 own
     - carpo_md routed, first full sign-off and flat timing
   * - top ECO database, flat timing with four engines
     - flat timing PASS at SS and FF
     - +2.2 (SS)
     - 0
     - +18.1 SS, +5.2 FF
     - not applicable
     - not applicable
     - not applicable
     - carpo_md routed, first full sign-off and flat timing
   * - top, clock floor over SRAM leaves and divider flops (f1d3e88 and
       5114fb2, development build), flat timing
     - GDS; flat timing FAIL (crossing skew SS, hold FF)
     - +2.2 (SS, flat); +74.0 (top, flow report)
     - 0
     - +10.4 SS, -0.4 FF (inside engine 1)
     - 0
     - not checked
     - not checked
     - clk_core sink spread
   * - ``make signoff`` from a clean checkout, f1d3e88
     - stopped at the engine's ECO (EST-0104)
     - not reached
     - not reached
     - not reached
     - 0 (engine)
     - not reached
     - engine identical to the stage-by-stage build
     - make signoff from a clean checkout
   * - ``make signoff SIGNOFF_FLAGS=--release`` from a clean checkout,
       44a3139 (release 1.0)
     - GDS both levels, SIGNOFF PASS both, flat timing PASS (1 open)
     - +2.2 engine, +89.5 top (SS); +2.2 flat
     - 0
     - +5.6 engine FF, +4.1 top shift FF, +5.2 flat FF
     - 0
     - 0 (12,629 and 33,305 stock markers)
     - 3,012 engine, 2,361 top own
     - make signoff from a clean checkout; Release 1.0
   * - engine, a clock gate for each 16 gated registers (821b973,
       development build), full sign-off
     - GDS, SIGNOFF PASS
     - +6.8 (SS)
     - 0
     - +31.3 SS, +7.3 FF
     - 0
     - 0 (12,897 stock markers)
     - 3,043
     - clk_core sink spread
   * - top on that engine, floor over every sink kind, two BUFx12 on each
       side of the engines' trunk (ca4d17e, development build), full sign-off
       and flat timing
     - GDS; SIGNOFF FAIL (electrical: 4 slew pins at SS); flat timing PASS
       at SS and FF, nothing open
     - +147.1 top, +8.5 flat (SS)
     - 0
     - +1.9 top FF, +17.3 SS / +1.9 FF flat
     - 0
     - 0 (33,418 stock markers)
     - 2,373 own, 55.7% flattened
     - clk_core sink spread
   * - top ECO sizing slew drivers on extracted wires (bbb08ed,
       development build), full sign-off and flat timing
     - GDS; SIGNOFF PASS; flat timing PASS at SS and FF, nothing open
     - +147.1 top, +8.5 flat (SS)
     - 0
     - +2.5 top FF, +17.1 SS / +2.5 FF flat
     - 0
     - 0 (33,443 stock markers)
     - 2,373 own
     - Top ECO for slew on extracted wires
   * - ``make signoff SIGNOFF_FLAGS=--release`` from a clean checkout,
       e23f149 (release 1.1)
     - GDS both levels, SIGNOFF PASS both, flat timing PASS (nothing open)
     - +6.8 engine, +147.1 top (SS); +8.5 flat
     - 0
     - +7.3 engine FF, +2.5 top FF, +2.5 flat FF
     - 0
     - 0 (12,897 and 33,443 stock markers)
     - 3,043 engine, 2,373 top own
     - make signoff from a clean checkout; Release 1.1

   * - speed grade, ``make signoff-lanes4`` (b698a66, development build)
     - GDS both levels; SIGNOFF PASS md_engine_lanes4, SIGNOFF FAIL
       carpo_md_lanes4 (slew, one shift hold path, gate simulation of the
       synthesized netlist); pin order FAIL; flat timing FAIL at SS
       (``clk_core`` spread 91.4 ps, insertion 351.7 ps), PASS at FF
     - +6.9 engine, +40.5 top (SS); +6.8 flat
     - 0
     - +10.0 engine FF, -3.2 top shift FF, +4.0 flat FF
     - 0
     - 0 (13,724 and 32,911 stock markers)
     - 3,094 engine, 2,407 top own, 56.4% flattened
     - Four-lane speed grade
   * - released block on the 16 x 8 CTU pictures, ``signoff run --record``
       of both levels (b698a66, development build with release 1.1's
       databases)
     - SIGNOFF PASS md_engine (27) and carpo_md (30)
     - +6.8 engine, +147.1 top (SS)
     - 0
     - +7.3 engine FF, +2.5 top FF
     - 0
     - 0 (12,897 and 33,443 stock markers)
     - 3,043 engine, 2,373 top own
     - Four-lane speed grade
   * - ``make signoff SIGNOFF_FLAGS=--release`` from a clean clone,
       0e1a2e4 (release 1.2, released block)
     - GDS both levels, SIGNOFF PASS both, 14 of 14 steps, flat timing PASS
       (nothing open); netlists and databases as release 1.1's
     - +6.8 engine, +147.1 top (SS); +8.5 flat
     - 0
     - +7.3 engine FF, +2.5 top FF, +2.5 flat FF
     - 0
     - 0
     - 3,043 engine, 2,373 top own
     - Release 1.2
   * - ``make signoff-lanes4 SIGNOFF_FLAGS="--release --record"`` from a
       clean clone, 0e1a2e4 (release 1.2, speed grade), then ``signoff run
       --release`` of the engine by hand
     - GDS both levels; 12 of 16 steps (both sign-off steps stopped on the
       combined flags, flat timing had no parasitics); SIGNOFF PASS
       md_engine_lanes4 by hand; the top's sign-off did not finish
     - +18.2 engine (SS)
     - 0
     - +0.55 engine FF
     - 0
     - 0 (engine)
     - 3,097 engine
     - Release 1.2
   * - ``make signoff-lanes4 SIGNOFF_FLAGS=--release`` from a clean clone,
       c823505 (code of 0e1a2e4)
     - GDS both levels, 15 of 16 steps; SIGNOFF PASS md_engine_lanes4 (28);
       carpo_md_lanes4 failed slew (3 pins, worst 557.8 ps SS), clock slew
       (60.08 ps TT), record and the listed gate-level miss; flat timing PASS
     - +18.2 engine, +61.8 top (SS); +21.9 flat
     - 0
     - +0.55 engine FF, +15.7 top FF, +0.5 flat FF
     - 0
     - 0
     - 3,097 engine, 2,495 top own
     - Four-lane speed grade
   * - top ECO of 7912d8e rerun on that build, then ``signoff run --record``
       of the top and ``make PART=lanes4 flat-timing``
     - SIGNOFF FAIL carpo_md_lanes4 only on the pending slew row that no
       longer failed (row then removed), gate-level miss open; flat timing
       PASS
     - +60.7 top (SS); +21.9 flat
     - 0
     - +15.7 top FF, +0.5 flat FF
     - 0
     - 0
     - 2,496 top own
     - Four-lane speed grade
   * - ``make signoff`` and ``make signoff-lanes4``,
       ``SIGNOFF_FLAGS=--release``, clean clones of 7912d8e (release 1.2)
     - released block 14 of 14, SIGNOFF PASS md_engine and carpo_md; speed
       grade 15 of 16, SIGNOFF PASS md_engine_lanes4, carpo_md_lanes4 failed
       only gate-level simulation (listed); flat timing PASS for both
     - two lanes +6.8 engine, +147.1 top, +8.5 flat; four lanes +18.2,
       +60.7, +21.9 (SS)
     - 0
     - two lanes +7.3, +2.5, +2.5; four lanes +0.55, +15.7, +0.5 (FF)
     - 0
     - 0
     - two lanes 3,043 and 2,373; four lanes 3,097 and 2,496
     - Release 1.2
   * - ``make signoff-lanes4`` on the repaired RTL, clean clone of
       f270cd4 (stages rerun after flow fixes in the same clone)
     - SIGNOFF FAIL md_engine_lanes4 and carpo_md_lanes4 (latency run, and
       listed layout misses); flat timing FAIL (spread 89.5 ps, crossing
       skew 108.1 ps at SS, hold -2.0 ps at FF)
     - +8.4 engine, +126.3 top, +18.5 flat (SS)
     - 0
     - -1.9 engine, +5.3 top, -2.0 flat (FF)
     - 0
     - 0
     - 3,157 and 2,493
     - RTL repairs and latency at the rated input
   * - engine, parents handed over at their last child (``make
       engine-place``, 90136a3)
     - detailed placement
     - +19.6
     - 0
     - not timed (no tree)
     - not routed
     - not routed
     - 3,509 with SRAMs (68%)
     - RTL repairs and latency at the rated input
   * - ``make signoff`` and ``make signoff-lanes4`` with the ECO repairs,
       a0ce07c (RTL before the parent hand-over, in the clones of the runs
       above)
     - released block SIGNOFF FAIL on the latency-related checks only, flat
       timing PASS; speed grade SIGNOFF FAIL on those and on the reset pins'
       slew (347.5 ps), flat timing FAIL (spread 85.7 ps, crossing skew
       91.4 ps at SS)
     - two lanes +7.4 engine, +106.2 top, +9.0 flat; four lanes +8.4,
       +130.5, +18.4 (SS)
     - 0
     - two lanes +9.0, +4.9, +4.9; four lanes +3.6, +14.5, +3.8 (FF)
     - 0
     - 0
     - two lanes 3,041 and 2,369; four lanes 3,159 and 2,493
     - RTL repairs and latency at the rated input
   * - ``make signoff`` at 305e3c3 and ``make signoff-lanes4`` at e0dcd53,
       parents handed over at their last child, clean clones
     - released block SIGNOFF FAIL on the latency-related checks only; speed
       grade SIGNOFF OPEN on the listed latency rows; flat timing PASS for
       both
     - two lanes +10.0 engine, +31.8 top, +15.1 flat; four lanes +2.9,
       +52.8, +2.9 (SS)
     - 0
     - two lanes +4.6, +1.3, +1.3; four lanes +3.9, +17.6, +3.9 (FF)
     - 0
     - 0
     - two lanes 3,045 and 2,374; four lanes 3,195 and 2,494
     - RTL repairs and latency at the rated input
   * - ``make signoff`` and ``make signoff-lanes4`` at 019521f, outside
       subtrees stepped over, wake and early prefetch, clean clones
     - released block: engine SIGNOFF OPEN on the listed latency rows, top
       SIGNOFF FAIL on slack (hold cells on the dividers' outputs), flat
       timing stopped; speed grade: engine SIGNOFF FAIL on slew at TT and FF
       (one net, now listed), top failed slack the same way (DRC not ended)
     - two lanes +9.5 engine, -480.9 top (SS); four lanes +9.6 engine,
       -555.5 top
     - tops -243,900 and -324,300 (781 and 903 endpoints)
     - two lanes +1.6 engine, -103.4 top (FF); four lanes +6.3, -92.9
     - 0
     - 0
     - two lanes 3,108 and 2,415; four lanes 3,195
     - Latency at picture edges and row starts
   * - ``make signoff`` and ``make signoff-lanes4`` at bf72c5d, snapshot
       repair, divider outputs dont_touch, engine slew at every corner,
       clean clones
     - engines SIGNOFF OPEN on the listed latency rows (four lanes after the
       stale slew row went, at cf1afc5); tops SIGNOFF FAIL on slack, the
       released top on slew too; flat timing FAIL
     - two lanes +6.4 engine, -31.4 top (SS); four lanes +18.8 engine,
       -55.1 top
     - tops -31.4 and -132.2 (1 and 33 endpoints)
     - two lanes +8.8 engine, -14.0 top (FF, shift); four lanes +6.9
       engine, -2.9 top (SS)
     - 0
     - 0
     - two lanes 3,143 and 2,395; four lanes 3,190 and 2,496
     - Divider outputs out of hold repair
   * - ``make signoff`` at bbf9232 (chain links apart from functional
       loads) and ``make signoff-lanes4`` at aaa9758, divider data behind
       delay cells, clean clones
     - engines SIGNOFF OPEN on the listed latency rows; released top
       SIGNOFF OPEN on the latency rows alone; four-lane top SIGNOFF FAIL
       on func hold; flat timing FAIL on ``clk_core`` spread (and hold at
       four lanes)
     - two lanes +6.4 engine, +53.6 top (SS); four lanes +18.8 engine,
       +39.6 top
     - 0
     - two lanes +8.8 engine, +0.4 top (FF); four lanes +6.9 engine, -5.8
       top (SS)
     - 0
     - 0
     - two lanes 3,143 and 2,521; four lanes 3,190 and 2,493
     - Chain links apart from functional loads
   * - ``make signoff`` at 231e94b and ``make signoff-lanes4`` at 231e94b
       with the four-lane top's ECO of c42a4d6 (core floor, gate balance,
       chain links in func), clean clones
     - engines SIGNOFF OPEN on the listed latency rows; released top
       SIGNOFF FAIL on func hold at FF; four-lane top SIGNOFF OPEN on the latency rows alone;
       flat timing FAIL at FF on hold at two lanes, PASS at four
     - two lanes +6.6 engine, +9.5 top (SS); four lanes +18.8 engine,
       +34.7 top
     - 0
     - two lanes +3.1 engine, -2.5 top (FF); four lanes +6.9 engine,
       +9.6 top (FF)
     - 0
     - 0
     - two lanes 3,145 and 2,582; four lanes 3,190 and 2,555
     - Core floor, gate balance and chain links in func
   * - ``make signoff`` (eight threads) and ``THREADS=7 make
       signoff-lanes4`` at 83a554e (top ECO: func hold at FF on the
       extracted wires, reset synchronizer buffered in both parts), clean
       clones
     - engines and tops SIGNOFF OPEN on the listed latency rows alone;
       flat timing PASS at both corners in both parts
     - two lanes +6.6 engine, +80.6 top (SS); four lanes +18.8 engine,
       +34.7 top
     - 0
     - two lanes +3.1 engine, +15.0 top (FF); four lanes +6.9 engine,
       +9.6 top (FF)
     - 0
     - 0
     - two lanes 3,145 and 2,589; four lanes 3,190 and 2,555
     - Hold and slew on the top's extracted wires
   * - ``make signoff`` with the neighbour stage, clean clone of e2fd2ac
       (top ECO at 3131914)
     - engine SIGNOFF OPEN on its latency rows alone; top SIGNOFF FAIL on
       hold at FF and the final netlist's gate-level runs; engine strip
       76.9% and block 61.8% flattened, over the floorplan and the 54%
       target, so the stage was taken back out
     - +10.7 engine, +112.2 top (SS)
     - 0
     - +5.4 engine, -16.3 top (FF)
     - 0
     - 0
     - 3,541 engine, 2,533 top
     - Latency repair: the neighbour stage
   * - ``signoff run --record`` on every level of the layouts of 83a554e,
       with the bench of 40b3d58 (last_row run, three more latency inputs,
       tests for two mutants)
     - every level SIGNOFF OPEN on the listed latency rows alone, as at
       83a554e; every other run passes on both netlists
     - as at 83a554e
     - 0
     - as at 83a554e
     - 0
     - 0
     - as at 83a554e
     - The last-row fault and the last_row run
   * - ``make signoff`` at fe8f242: neighbour stage and faster walk, die
       209.952 x 174.96 um, engine strip 137.862 um, clean clone
     - engine SIGNOFF OPEN on its latency rows alone; top SIGNOFF FAIL on
       divider data slew (378 ps at SS) and a clock pin's slew at TT
       (62.6 ps); flat timing FAIL on ``clk_core`` spread (139.8 ps) and
       insertion (409.7 ps); four-lane strip 72.4% placed, so that part was
       stopped
     - +9.2 engine, +5.8 top (SS)
     - 0
     - +4.4 engine, +8.1 top (FF)
     - 0
     - 0
     - 3,534 engine, 2,776 top; 60.8% flattened
     - Latency repair laid out
   * - ``make signoff`` and ``THREADS=7 make signoff-lanes4`` at cb1cce4
       (engine strip 144.18 um, waiting mode-map job, finder's ready
       entry), tops continued at f5c2aad (divider inverters beside the
       divider)
     - stopped in the tops' detailed routing at 66 to 68 violations under
       an M7 pair across the engines' east edge; engine equivalence FAIL
       (``find_depth`` recoded one-hot)
     - +10.1 engine (SS)
     - 0
     - +7.9 engine (FF)
     - 0
     - 66 to 68, stopped
     - 3,638 engine
     - Latency repair laid out
   * - ``make signoff`` and ``THREADS=7 make signoff-lanes4`` at 69d5f2c
       (finder keeps its binary encoding, M7 pairs off the engines' edge),
       clean clones
     - every level SIGNOFF FAIL on timing by a few ps beside the listed
       latency rows; flat timing FAIL on spread (81.5 and 86.8 ps) and
       insertion (352.2 and 360.1 ps); utilization 61.4% and 62.9% final
     - two lanes -0.7 engine, +57.7 top (SS); four lanes -13.7 engine,
       +128.4 top
     - -0.7 and -27.7 engines
     - two lanes +8.7 engine, -5.6 top (FF); four lanes +9.5 engine, -3.0
       top
     - 0
     - 0
     - two lanes 3,652 and 2,523; four lanes 3,785 and 2,540
     - Latency repair laid out
   * - ``make signoff`` at db7b540 (die 223.884 x 186.57 um, engine strip
       149.58 x 44.28 um, engine setup step in its ECO), clean clone; the
       four-lane part stopped after its engine's route
     - engine SIGNOFF OPEN on its latency rows alone; top SIGNOFF FAIL on
       slew at ``div_qtr``'s D (382.4 ps at SS) and one bent M6 shape
       (M6.AUX.3); flat timing FAIL on spread (82.1 ps) and insertion
       (351.3 ps); utilization 54.1% final
     - +22.9 engine, +59.9 top (SS)
     - 0
     - +7.8 engine, +10.2 top
     - 0
     - 0 engine, 1 top
     - 3,652 engine, 2,563 top
     - Layout at the area goal of 41,790 um2
   * - ``make signoff`` and ``make signoff-lanes4`` at a3780fb (update walk
       of up to two bins a cycle, root buffers beside their muxes, strap
       ends over their vias, few-load slew split), clean clones
     - engines and released top SIGNOFF OPEN on the listed latency rows
       alone; four-lane top misses slew at ``div_qtr``'s D (347.3 ps,
       listed); flat timing PASS in both parts (insertion 337.6 and
       347.0 ps, spread 69.5 and 75.8 ps); utilization 54.4% and 55.7%
       final
     - two lanes +18.9 engine, +43.9 top (SS); four lanes +21.3 engine,
       +32.1 top
     - 0
     - two lanes +9.4 engine, +12.9 top (FF); four lanes +8.9 engine,
       +9.5 top
     - 0
     - 0
     - two lanes 3,687 and 2,545; four lanes 3,825 and 2,539
     - Layout at the area goal of 41,790 um2
   * - engine with a four-cycle settle loop, a trial on a working copy of
       192b046 (``make engine-place PART=lanes4``), RTL not kept
     - detailed placement
     - -150.8
     - -29,357
     - no tree
     - not routed
     - not routed
     - 4,612 (78%)
     - Four-cycle settle loop tried

Other records: "Four-lane speed grade", "First synthesis and the choice of LANES" (cell counts and
the choice of LANES), "Testbench, mutants and the launch-edge fault" (bench,
coverage, mutants and the launch-edge fault), "md_engine ECO for slew
and scan-out port buffers", "RTL freeze", "clk_core sink spread", "Top ECO for slew on extracted
wires", "make signoff from a clean checkout", "Release 1.0", "Release 1.1", "Release 1.2", "RTL repairs and latency at the
rated input", "Latency at picture edges and row starts", "Divider outputs
out of hold repair", "Latency of few-candidate CUs", "Chain links apart
from functional loads", "Core floor, gate balance and chain links in
func", "Hold and slew on the top's extracted wires", "The last-row fault
and the last_row run", "Latency repair: the neighbour stage" and "Latency
repair laid out".
