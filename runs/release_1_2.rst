Release 1.2
===========

Release 1.2 is commit ``0e1a2e4``. It carries both parts from one checkout:
the released block (``md_engine``, ``carpo_md``, two lanes) and the speed
grade (``md_engine_lanes4``, ``carpo_md_lanes4``, four lanes). Later commits
change only records, reports and documents. ``ef13058`` holds the two-lane
reports that the release run wrote.

.. list-table:: State of each level at the release
   :header-rows: 1

   * - level
     - verdict under the release bars
     - run
   * - ``md_engine``
     - SIGNOFF PASS (27 passed)
     - ``make signoff``, clean clone of ``0e1a2e4``
   * - ``carpo_md``
     - SIGNOFF PASS (30 passed)
     - same run
   * - ``md_engine_lanes4``
     - SIGNOFF PASS (28 passed)
     - ``signoff run --release`` on the build of ``make signoff-lanes4``,
       clean clone of ``0e1a2e4``
   * - ``carpo_md_lanes4``
     - not signed off: no sign-off run under the release bars finished
     - same build

The released block is signed off. The speed grade is not signed off: its top
has no finished sign-off run on the release build, and one known miss (the
testbench's backpressure run on the synthesized netlist) would fail it in
any case (section Open).

Released block
--------------

``THREADS=8 SIGNOFF_FLAGS=--release make signoff`` ran from a clean clone of
``0e1a2e4``, with ``build/`` on an empty folder, side by side with the speed
grade's run below. All 14 steps passed in 3 h 08 min:

.. code-block:: text

   SIGNOFF PASS md_engine: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults
   SIGNOFF PASS carpo_md: 30 passed
   FLAT TIMING PASS SS (0 failed, 0 open)
   FLAT TIMING PASS FF (0 failed, 0 open)
   14 passed, 0 failed

Step times (s): build_engine 4,876, build_top 4,403, signoff_engine 1,541,
signoff_top 1,623, handoff 220, checks 158, check_faults 103, divider
netlist and its fault 60 and 58, floorplan 20, levels and their faults 190
and 112, flat timing 245, its fault 134.

The engine's synthesized, final and ECO netlists and DEF, the top's
synthesized netlist and its placed database came out byte for byte as those
of release 1.1's build. Every figure equals its row in runs/signoff.csv and
the README's targets table: engine setup +6.8 ps and hold +7.3 ps, power
14.89 mW, 21,527 cells; top setup +147.1 ps and hold +2.5 ps, power
77.86 mW, 173,350 um of wire; flat timing at SS with a ``clk_core`` spread of
66.1 ps, insertion 335.8, 290.7 and 360.7 ps on ``clk_core``, ``clk_half``
and ``clk_qtr``, setup +8.5 ps and hold +17.1 ps. ``make handoff`` wrote the
hand-off views (README, table of hand-off views), and the run wrote the
crossing reports, divider tables and the pin order in runs/reports. Those
reports differ from the committed ones in their first line only, which now
names the commit that the run started from and paths relative to the
checkout. The build folder and the logs of this run were lost when the
machine was replaced; the figures above were read from the run's output
when it ended.

Speed grade
-----------

``THREADS=8 SIGNOFF_FLAGS="--release --record" make signoff-lanes4`` ran
from a second clean clone of ``0e1a2e4``. It passed 12 of 16 steps in
2 h 49 min. Both sign-off steps stopped at once with::

   SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

since ``--record`` does not combine with ``--release``. Flat timing and its
fault case then failed for want of sign-off parasitics. Every other step
passed: both builds (engine 4,932 s, top 4,292 s), hand-off, the pin-order
check (535 signal pins placed from the released pin order) and its fault
case, the own checks and their faults, divider alignment on the netlist and
its fault, the floorplan and scan check, and the levels with their faults.

The tool's lines where the build made a decision:

.. code-block:: text

   [INFO FLW-0092] 239 clock gates from 162.8 to 186.6 ps at SS, median 172.2
   [INFO FLW-0094] 12 clock gates moved

The engine ECO's placed figures were setup +19.4 ps and hold +7.6 ps. The
top's shift hold sessions ended at +24.3 and +25.5 ps after repair, and its
ECO sized 45 drivers, left no pin over 320 ps at SS or FF, buffered the
``clk_qtr`` reset synchronizer's output and needed no load split.

On that build, ``signoff run signoff/md_engine_lanes4.toml -j 6 --release``
gave **SIGNOFF PASS md_engine_lanes4** (28 passed, record 21 of 21): setup
+18.2 ps, hold +0.55 ps, power 15.42 mW, cell area 3,097.2 um2, 123,840 um of
wire, 21,992 synthesized cells, 10,535 and 11,096 core cycles per CTU on the
workload and most-bins runs, latency 22 core cycles.

``signoff run signoff/carpo_md_lanes4.toml -j 12 --release`` was started on
the same build and did not finish: the machine was replaced, and the build
went with it. A second pair of release runs, from clean clones of
``ef13058``, was stopped minutes after its start, because the time left to
land the work was shorter than the runs (about 3 h 10 min).

Open
----

- ``carpo_md_lanes4`` has no sign-off run on a release build. The fixes of
  ``0e1a2e4`` for its slew, shift hold and flat clock spread and insertion
  were judged on trial databases only (run record "Four-lane speed grade",
  Second attempt at closure); each stays in ``signoff/pending`` until a
  sign-off run judges it.
- The top's backpressure run on the synthesized netlist of the speed grade
  fails from every start. The cause is the testbench's shared random state,
  and the testbench is held unchanged (run record "Testbench, mutants and the
  launch-edge fault", Shared random state of the testbench). The synthesized
  netlist did not change at ``0e1a2e4``, so this check fails at the release
  too, and the speed grade cannot reach SIGNOFF PASS until the testbench may
  change.
- Survivor 27 of the top's mutants at four lanes (same record).
- The committed pin order of the speed grade,
  ``runs/reports/carpo_md_lanes4_pins.csv``, is still the one of
  ``b698a66``, whose pins were off their released places. The release
  build's pin order passed the pin-order check against the released one,
  but it was lost with the machine.
- The hand-off views of the speed grade were written by the release build
  and lost with it; ``make PART=lanes4 handoff`` writes them again.
- Not run: gate-level simulation with delays, chip-level timing with the
  hand-off views, and test pattern generation (as in release 1.1).
