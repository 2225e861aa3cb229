make signoff from a clean checkout
==================================

``make signoff`` (scripts/signoff_all.sh) clones nothing itself. Each run
below started from a fresh clone of main with ``build/`` linked to an empty
folder, at ``THREADS=8``, the thread count of the stage-by-stage runs. The
engine's sign-off runs beside the top's build, and the top's beside the
hand-off and the own checks.

Runs that did not finish
------------------------

The first clean run (commit ``f1d3e88``) built the engine exactly as the
stage-by-stage build had: its final netlist is byte for byte the same. It then
stopped in the engine's ECO after 3,978 s::

    ECO before
    [ERROR EST-0104] inconsistent parasitics state
    Error: eco.tcl, 79 EST-0104

The ECO read sign-off's SPEF from the folder of an earlier full run when one
was there, and estimated parasitics from placement otherwise. The
stage-by-stage build always had the SPEF, so the estimate was never tried, and
``insert_buffer`` refuses to work on it. The first fix (``c1c6287``)
extracted the parasitics inside the ECO session. Tried on a copy of the clean
run's routed engine, the ECO's edits went in, but its detailed route then
reported 660,139 violations, with ``Error2: bp.y() >= ep.y()`` on the wires
it read back, and crashed. The ECO now reads a SPEF that a session of its own
extracts from the routed engine with the kit's rules (``44a3139``), so no
stage reads anything that an earlier run left behind. On the same copy the
ECO's reports then read +2.12 ps of setup and +5.54 ps of hold, as the
engine's sign-off does, and its detailed route started from 0 violations.

Four later starts were stopped by hand. The one at ``5114fb2`` would have
failed sign-off's record check, because the new bench runs print figures that
runs/signoff.csv did not yet hold; those figures were recorded with
``--only lock,design,bench,record --record`` (``332a5a0``, ``0a4a793``). The
ones at ``332a5a0`` and ``c1c6287`` carried the first attempt on the
``clk_core`` spread, which the development build showed to fail flat timing
(run record "clk_core sink spread"), so it was reverted. The one at
``0a4a793`` carried the first ECO fix.

Release candidate
-----------------

``THREADS=8 SIGNOFF_FLAGS=--release make signoff`` at ``44a3139`` ran from
06:07:42 to 09:16:41 and ended ``14 passed, 0 failed``. Steps in one row ran
side by side.

.. list-table::
   :header-rows: 1

   * - step
     - wall time (s)
     - verdict
   * - build_engine (``make engine-eco``)
     - 4,559
     - PASS
   * - build_top (``make top-eco``), beside signoff_engine
     - 4,857, 1,133
     - PASS; ``SIGNOFF PASS md_engine: 27 passed; not applicable: lock,
       frozen, antenna, rebuilt, levels, goals, faults``
   * - signoff_top, beside handoff, checks, check_faults, divider_netlist,
       divider_netlist_fault, floorplan, levels, levels_faults
     - 1,688, beside 260, 190, 120, 66, 62, 16, 280, 120
     - ``SIGNOFF PASS carpo_md: 30 passed; not applicable: lock, frozen,
       antenna, rebuilt``; each own step PASS
   * - flat_timing (SS, FF), flat_fault
     - 154, 81
     - ``FLAT TIMING PASS SS (0 failed, 1 open)``, ``FLAT TIMING PASS FF (0
       failed, 1 open)``; the fault case fails as it should

Sign-off's lock check compares the project with the locked limits kept
beside the working copy, which a clone in a cache folder does not have, so it
was not applicable there; ``signoff lock`` in the working copy passes on the
same limits files.

The engine's routed netlist is byte for byte that of the stage-by-stage
build, and every figure of both sign-off runs equals the stage-by-stage
one: the record check compared 20 engine and 22 top figures with
runs/signoff.csv and passed, so the file was not renewed.

.. list-table:: Figures, stage-by-stage runs and the release candidate
   :header-rows: 1

   * - figure
     - stage by stage (10cb0df, 6138b48)
     - ``make signoff`` (44a3139)
   * - engine setup / hold at SS, hold at FF
     - +2.2 / +35.8, +5.6 ps
     - +2.2 / +35.8, +5.6 ps
   * - top setup at SS, hold at FF (func, shift)
     - +89.5, +5.2 / +4.1 ps
     - +89.5, +5.2 / +4.1 ps
   * - flat setup SS, hold SS / FF
     - +2.2, +18.1 / +5.2 ps
     - +2.2, +18.1 / +5.2 ps
   * - flat insertion ``clk_core`` / ``clk_half`` / ``clk_qtr``, SS
     - 346.4 / 292.8 / 354.8 ps
     - 346.4 / 292.8 / 354.8 ps
   * - worst crossing skew SS / FF
     - 56.6 / 41.5 ps
     - 56.6 / 41.5 ps
   * - IR drop, engine / top (VSS)
     - 0.74% / 0.42%
     - 0.74% / 0.42%
   * - DRC markers judged (stock), engine / top
     - 0 (12,629) / 0 (33,305)
     - 0 (12,629) / 0 (33,305)
   * - power at TT, top / engine
     - 65.4 / 11.8 mW
     - 65.4 / 11.8 mW
   * - mutants, engine
     - 27 of 30, 17 of 20
     - 29 of 30, 19 of 20 (new bench runs)

Sign-off gives the top a ``clock_skew_ns`` of 0.310 ns with no bar. It is
the spread of the ``clk_core`` sinks that its own timing sees at the top at SS
in func: from the divider flops ``u_clocks.div_half`` and ``div_qtr`` at
32.4 ps, which hang on the clock mux output, to
``u_mem_arbiter.ram_wd[198]`` at 342.2 ps. Flat timing leaves the divider
flops out of ``clk_core`` (they are the divided clocks' sources), and the next
top sink, ``u_clocks.div_hold[0]``, is at 246.0 ps there, as it is flat.

Not run in this pass: gate-level simulation with delays, and the chip-level
timing with the hand-off views.
