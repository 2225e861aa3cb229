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

Release candidate 1.0
---------------------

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

Release candidate 1.1
---------------------

``THREADS=8 SIGNOFF_FLAGS=--release make signoff`` at ``e23f149`` (the clock
structure of run record "clk_core sink spread", attempt 2, and the top ECO of
run record "Top ECO for slew on extracted wires") ran from a fresh clone of
main with ``build/`` linked to an empty folder, from 17:38:40 to 20:50:17
(3 h 11 min 37 s), and ended ``14 passed, 0 failed``. A CI run
(``.ci/run``, ``nice -n 15``) in another clean clone of ``e23f149`` ran
beside it from 17:44 and passed (12 passed, 0 failed). Steps in one row ran side
by side.

.. list-table::
   :header-rows: 1

   * - step
     - wall time (s)
     - verdict
   * - build_engine (``make engine-eco``)
     - 4,978
     - PASS
   * - build_top (``make top-eco``), beside signoff_engine
     - 4,450, 1,300
     - PASS; ``SIGNOFF PASS md_engine: 27 passed; not applicable: lock,
       frozen, antenna, rebuilt, levels, goals, faults``
   * - signoff_top, beside handoff, checks, check_faults, divider_netlist,
       divider_netlist_fault, floorplan, levels, levels_faults
     - 1,693, beside 232, 143, 121, 54, 53, 15, 245, 124
     - ``SIGNOFF PASS carpo_md: 30 passed; not applicable: lock, frozen,
       antenna, rebuilt``; each own step PASS
   * - flat_timing (SS, FF), flat_fault
     - 248, 128
     - ``FLAT TIMING PASS SS (0 failed, 0 open)``, ``FLAT TIMING PASS FF (0
       failed, 0 open)``; the fault case fails as it should

The record check compared 20 engine and 22 top figures with
runs/signoff.csv under the release bars and passed, so the file was not
renewed. The routed netlists of both levels, before and after each ECO, are
byte for byte those of the development build (run records "clk_core sink
spread", attempt 2, and "Top ECO for slew on extracted wires"), and so are
every figure of both sign-off runs and of flat timing. The top ECO's log
reads the same as there: 80 pins over 288 ps before sizing, 28 drivers
sized, 0 pins over 320 ps.

The crossing reports, divider tables and the top's pin order in runs/reports
were written by this run, and the excerpts and routed pictures were made
from its build folder afterwards (``scripts/excerpts.sh``,
``make pictures-routed``). The pin order names ``e23f149``; the other
reports say "with uncommitted changes" because the run's first reports had
already changed runs/reports in the clone when they were written, and
``git status`` in the clone listed nothing else.

.. list-table:: Figures, release 1.0 and release candidate 1.1
   :header-rows: 1

   * - figure
     - release 1.0 (44a3139)
     - ``make signoff`` (e23f149)
   * - engine setup / hold at SS, hold at FF
     - +2.2 / +35.8, +5.6 ps
     - +6.8 / +31.3, +7.3 ps
   * - engine mean clock arrival, skew from its pin (SS)
     - 229 ps, 45.5 ps
     - 184.1 ps, 40.6 ps
   * - top setup at SS, hold at FF (func, shift)
     - +89.5, +5.2 / +4.1 ps
     - +147.1, +2.5 / +2.5 ps
   * - flat setup SS, hold SS / FF
     - +2.2, +18.1 / +5.2 ps
     - +8.5, +17.1 / +2.5 ps
   * - flat insertion ``clk_core`` / ``clk_half`` / ``clk_qtr``, SS
     - 346.4 / 292.8 / 354.8 ps
     - 335.8 / 290.7 / 360.7 ps
   * - spread of all ``clk_core`` sinks, SS / FF
     - 184.8 / 117.9 ps (open)
     - 66.1 / 49.7 ps
   * - worst crossing skew SS / FF
     - 56.6 / 41.5 ps
     - 63.7 / 42.5 ps
   * - IR drop, engine / top (VSS)
     - 0.74% / 0.42%
     - 1.05% / 0.42%
   * - DRC markers judged (stock), engine / top
     - 0 (12,629) / 0 (33,305)
     - 0 (12,897) / 0 (33,443)
   * - power at TT, top / engine
     - 65.4 / 11.8 mW
     - 65.8 / 11.9 mW
   * - cell area, engine / top
     - 3,012 / 2,361 um2
     - 3,042.6 / 2,373.4 um2
   * - SLVT share, all levels; top utilization, final
     - 10.4%; 55.4%
     - 10.6% of 105,740 cells; 55.7%

Sign-off gives the top a ``clock_skew_ns`` of 0.297 ns with no bar
(report.json of ``carpo_md``). It is the spread of the ``clk_core`` sinks
that the top's own timing sees at SS in func: from the divider flops
``u_clocks.div_half`` and ``div_qtr`` at 32.6 ps, which hang on the clock
mux output, to ``u_distributor.queue_data[1][163]`` at 329.5 ps. Flat timing
leaves the divider flops out of ``clk_core`` (they are the divided clocks'
sources) and counts the engines' sinks, which the top sees only as the
engine views' pins; without the divider flops the top's own ``clk_core``
sinks spread from 296.1 ps (``u_scheduler.next_q[1][0]``) to 329.5 ps.

Not run in this pass: gate-level simulation with delays, and the chip-level
timing with the hand-off views.
