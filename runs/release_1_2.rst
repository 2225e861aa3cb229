Release 1.2
===========

Release 1.2 is commit ``7912d8e``. It carries both parts from one checkout:
the released block (``md_engine``, ``carpo_md``, two lanes) and the speed
grade (``md_engine_lanes4``, ``carpo_md_lanes4``, four lanes). Later commits
change only records, reports and documents. ``7912d8e`` adds to the first
release candidate, ``0e1a2e4``, two fixes in the speed grade's top ECO,
which the released block does not use (run record "Four-lane speed grade",
Third attempt at closure).

.. list-table:: State of each level at the release
   :header-rows: 1

   * - level
     - verdict under the release bars
     - run
   * - ``md_engine``
     - SIGNOFF PASS (27 passed)
     - ``make signoff``, clean clone of ``7912d8e``
   * - ``carpo_md``
     - SIGNOFF PASS (30 passed)
     - same run
   * - ``md_engine_lanes4``
     - SIGNOFF PASS (28 passed)
     - ``make signoff-lanes4``, clean clone of ``7912d8e``
   * - ``carpo_md_lanes4``
     - SIGNOFF FAIL, not signed off: 29 passed, gate-level simulation failed
       (the testbench's backpressure run, listed)
     - same run

The released block is signed off. The speed grade is not signed off: its
top fails one listed check, whose cause is in the testbench, and the
testbench is held unchanged (section Open).

Release runs at 7912d8e
-----------------------

``THREADS=8 SIGNOFF_FLAGS=--release make signoff`` and ``THREADS=8
SIGNOFF_FLAGS=--release make signoff-lanes4`` ran side by side, each from a
clean clone of ``7912d8e`` with ``build/`` on an empty folder, on a machine
of 15 cores.

.. code-block:: text

   lanes2 at commit 7912d8e
   SIGNOFF PASS md_engine: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults
   SIGNOFF PASS carpo_md: 30 passed; not applicable: lock, frozen, antenna, rebuilt
   FLAT TIMING PASS SS (0 failed, 0 open, 51 s)
   FLAT TIMING PASS FF (0 failed, 0 open, 50 s)
   14 passed, 0 failed

   lanes4 at commit 7912d8e
   SIGNOFF PASS md_engine_lanes4: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF FAIL carpo_md_lanes4 (not signed off): 29 passed; failed: gatesim; not applicable: lock, frozen, antenna, rebuilt
   FLAT TIMING PASS SS (0 failed, 0 open, 54 s)
   FLAT TIMING PASS FF (0 failed, 0 open, 53 s)
   15 passed, 1 failed

.. list-table:: Step times (s)
   :header-rows: 1

   * - step
     - released block
     - speed grade
   * - build_engine
     - 2,376
     - 2,413
   * - build_top
     - 2,288
     - 2,334
   * - signoff_engine
     - 1,197
     - 1,379
   * - signoff_top
     - 855
     - 863
   * - handoff
     - 94
     - 127
   * - checks and their faults
     - 92 and 72
     - 106 and 75
   * - levels and their faults
     - 130 and 88
     - 133 and 87
   * - flat timing and its fault
     - 102 and 53
     - 107 and 59
   * - whole run
     - 1 h 34 min
     - 1 h 36 min

CI (``.ci/run`` with an empty ``HOME``) passed 14 of 14 steps in 773 s in a
clean clone of ``13b95b2``, which adds only the release runs' reports.

Every figure of both runs equals its row in runs/signoff.csv. The
released block's figures are those of release 1.1 (README, targets table),
and the run wrote its crossing reports, divider tables and pin order again,
which differ from the earlier ones only in the commit that their first line
names. The speed grade's pin order lists every pin on the released block's
side and place (the same lines as ``carpo_md_pins.csv`` below the header),
and its pin-order check and that check's fault case passed. Both parts'
``make handoff`` views were written. The build folders and logs of these
runs are not kept in the repository.

The speed grade's top ECO reported::

   [INFO FLW-0095] _23844_ moved beside the synchronizer
   [INFO FLW-0095] hold5275 moved beside the synchronizer
   [INFO FLW-0100] 1 clock nets with a register clock pin over 54 ps at typ
   [INFO FLW-0102] clock slew: clkbuf_4_1_0_clkbuf_root_qtr_net BUFx12_ASAP7_75t_SL -> BUFx24_ASAP7_75t_SL, clknet_4_1_0_clkbuf_root_qtr_net 60.1 -> 56.6 ps at typ
   [INFO FLW-0089] 45 drivers sized; 0 pins over 320 ps on the extracted wires

.. list-table:: Speed grade at the release, against the run of ``b698a66``
   :header-rows: 1

   * - figure
     - ``b698a66``
     - ``7912d8e``
   * - top setup at SS, hold at FF func / shift
     - +40.5, +4.0 / -3.2 ps
     - +60.7, +15.7 / +15.7 ps
   * - top slew over 320 ps, SS / FF
     - 5 / 36 pins
     - 0 / 0
   * - flat ``clk_core`` spread, SS / FF
     - 91.4 / 64.9 ps
     - 62.0 / 38.8 ps
   * - flat insertion at SS, ``clk_core`` / ``clk_half`` / ``clk_qtr``
     - 351.7 / 294.1 / 382.4 ps
     - 335.9 / 295.2 / 364.9 ps
   * - worst crossing skew, SS / FF
     - 68.5 / 49.6 ps
     - 46.5 / 35.5 ps
   * - flat setup at SS, hold at SS / FF
     - +6.8, +17.3 / +4.0 ps
     - +21.9, +32.7 / +0.5 ps
   * - engine setup at SS, hold at FF
     - +6.9, +10.0 ps
     - +18.2, +0.55 ps
   * - top power on the workload, TT
     - 80.5 mW
     - 80.4 mW

Earlier release runs
--------------------

Released block at 0e1a2e4
~~~~~~~~~~~~~~~~~~~~~~~~~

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

Speed grade at 0e1a2e4 and c823505
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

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
went with it. A pair of release runs from clean clones of ``ef13058`` was
stopped minutes after its start, for lack of time to land it.

On a new machine, ``THREADS=8 SIGNOFF_FLAGS=--release make signoff-lanes4``
ran from a clean clone of ``c823505`` (the code of ``0e1a2e4``) and passed
15 of 16 steps in about 1 h 33 min. The engine gave SIGNOFF PASS
md_engine_lanes4 (28 passed), and flat timing passed at SS and FF (``clk_core`` spread 61.1 ps
and insertion 335.0 ps at SS). The top's sign-off failed on slew (3 pins at
SS, worst 557.8 ps), clock slew at TT (60.08 ps against 60) and the record's
cell area, besides the listed gate-level miss. Both misses came from the top
ECO, and ``7912d8e`` fixes them (run record "Four-lane speed grade", Third
attempt at closure). A two-lane run from a clean clone of ``c823505``, started
beside it, was stopped after its engine build, since the fix made a new
release commit.

Open
----

- The top's backpressure run on the synthesized netlist of the speed grade
  fails from every start. The cause is the testbench's shared random state,
  and the testbench is held unchanged (run record "Testbench, mutants and the
  launch-edge fault", Shared random state of the testbench). The speed grade
  cannot reach SIGNOFF PASS until the testbench may change.
- Survivor 27 of the top's mutants at four lanes (same record).
- Not run: gate-level simulation with delays, chip-level timing with the
  hand-off views, and test pattern generation (as in release 1.1).
