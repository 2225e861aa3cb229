Divider outputs out of hold repair
==================================

The layouts at ``019521f`` failed the top's timing because the tree step's
hold repair had buffered the divider flops' output nets, which also root
``clk_half`` and ``clk_qtr`` (run record "Latency at picture edges and row
starts", section Layout). For the next layout we marked those nets, and the
inverters' nets up to the kept clock buffers, dont_touch in the database
(``protect_divider_nets``), in the tree step and in every hold session. The
engine ECO now judges slew at SS, TT and FF and splits a net that its
driver's strongest drive leaves over the target (``slew_split.tcl``, shared
with the top ECO). The snapshot repair of branch ``rtl26b`` was merged first.

Trials on the 019521f databases
-------------------------------

The tree step of the released top, rerun on the 019521f placement with the
protected nets, left both divided trees alone and repaired the phase flops
behind their gates. The fast-corner session then closed where it had not:

.. list-table::
   :header-rows: 1

   * - session
     - 019521f
     - nets protected
   * - tree step, hold at SS
     - -189.7 ps to +10.0, 388 cells, 9 on the divider outputs
     - -189.7 ps to +10.0, 406 cells, none on them
   * - func at FF
     - -87.7 to -87.6 ps, 1,271 cells
     - -43.0 to +10.1 ps, 959 cells
   * - shift at SS / FF
     - +8.2 / +8.7 ps
     - +8.4 / +9.6 ps

The new engine ECO on the routed four-lane engine of 019521f split
``net2616`` (96 loads) into three groups behind BUFx12f cells. Its detailed
route stopped twice on DRT-1231 and passed at the third attempt, and
``signoff run --only electrical`` then passed at every corner, worst slew
286.9 ps at SS, 270.8 at TT and 272.7 at FF (355.7 at FF before).

Layout at bf72c5d
-----------------

Both parts were laid out from a clean ``build/`` at ``bf72c5d``, side by
side on 15 cores at seven threads each (``THREADS=7 make signoff`` and
``THREADS=7 make signoff-lanes4``). The four-lane engine's slew row was
still on the open-item list, so its sign-off failed on that row alone. The
engine's sign-off was run again at ``cf1afc5``, which only removes the row,
and gave SIGNOFF OPEN before the top's sign-off began.

.. list-table::
   :header-rows: 1

   * - figure
     - ``md_engine``
     - ``md_engine_lanes4``
     - ``carpo_md``
     - ``carpo_md_lanes4``
   * - verdict
     - OPEN, 22 passed
     - OPEN, 23 passed
     - FAIL (slack, electrical)
     - FAIL (slack)
   * - setup at SS
     - +6.4 ps
     - +18.8 ps
     - -31.4 ps
     - -55.1 ps
   * - hold, worst corner
     - +8.8 ps FF
     - +6.9 ps FF
     - -14.0 ps FF (shift)
     - -2.9 ps SS (func)
   * - slew, worst
     - under 320 ps
     - under 320 ps
     - 378.0 ps FF, 64 pins
     - under 320 ps
   * - flops, chains
     - 3,135, 783 and 784
     - 3,147, 786 and 787
     - top chains 673
     - top chains 673
   * - IR drop, worst rail
     - 0.77%
     - 1.38%
     - 0.43%
     - 0.66%
   * - power on the workload, TT
     - 15.05 mW
     - 15.60 mW
     - 79.3 mW
     - 81.3 mW
   * - flat timing, SS
     - 
     - 
     - FAIL: setup -31.4 ps, ``clk_core`` spread 102.0 ps, insertion 363.2 ps
     - FAIL: setup -55.1 ps, hold -2.9 ps, ``clk_core`` spread 97.0 ps

The divided clocks now arrive on time (flat insertion 350.5 and 343.5 ps at
two lanes, 299.5 and 334.3 at four, limit 420), and every own check but flat
timing passed: hand-off, checks and their faults, divider tables on RTL and
netlist, floorplan, levels (SLVT 8.9%, utilization 56.9% and 57.7%) and the
scan flush through all 20 chains.

Both tops missed setup on the same kind of path::

    fail setup/func/SS: -0.055127 ns, u_clocks.div_hold[1]$_SDFF_PP0_/QN to u_picture.status_export[2]$_SDFFCE_PN0P_/D; 33 of 6666 endpoints miss
    fail setup/func/SS: -0.031381 ns, u_clocks.div_hold[0]$_SDFF_PP0_/QN to u_picture.reset_export$_DFFE_PP_/D; 1 of 6666 endpoints miss

The path leaves the count flop, meets the divider's output at an OR gate
(``_17938_`` and ``_22943_``, one input from ``div_half``) and then runs
through two HB4 and two to four BUFx2 hold cells before the export register.
With the divider nets dont_touch, hold repair of the divider's data (launched
at 36 ps, captured on leaves raised to some 290 ps) could only delay the
logic after the OR gate, which the count flops' setup paths share. The fix,
committed after this run and not yet laid out, moves the data loads of each
divider net behind three delay cells of their own (HB4, HB4, HB3, about
190 ps at SS), so that no other path carries that delay. On the 019521f
placement the tree step then began at -56.2 ps instead of -189.7 ps, with
308 hold endpoints instead of 419, and left the OR gate's output free of
hold cells.

The released top's slew miss is a BUFx24 (``place1742``) with no stronger
drive, the case that the speed grade's ECO already splits, and its shift
hold miss (-14.0 ps into ``u_collector.out_valid_seen``) is the case that
the speed grade's larger shift margin covers. Both settings now serve both
parts. The remaining misses were not looked at in full: the four-lane top's
func hold at SS (-2.9 ps, 8 scan-in pins of ``u_axi_regs`` shadow
registers), which no hold session repairs at SS, and flat timing's
``clk_core`` spread (97 to 102 ps against 80) and the released top's
``clk_core`` insertion (363.2 ps against 350).

What was not run: a layout with the fix, gate-level simulation with delays,
and chip-level timing.
