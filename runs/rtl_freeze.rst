RTL freeze
==========

The RTL is frozen at the tree of ``rtl/`` in commit ``440e073`` (git tree
``50e8f34``), the RTL that both levels were built from for their first full
sign-off runs. No report, review or test of this pass called for an RTL
change. From here on an RTL change needs a reason from a report, a review or
a failing test, and the change and its reason go into a run record.

What ran on the frozen RTL
--------------------------

.. list-table::
   :header-rows: 1

   * - check
     - result
     - run
   * - bench, 11 runs, compared with the reference model
     - pass; ``ctu_cycles`` 11,242 (goal 13,600), ``cu_latency_cycles`` 30 (bound 32)
     - full sign-off of ``md_engine`` and CI
   * - coverage of the engine's RTL (bench through the top)
     - 94.8% of lines, 92.2% of branches (at least 90)
     - full sign-off of ``md_engine``
   * - coverage of the whole RTL, bench at the top
     - 99.5% of lines, 98.5% of branches (at least 90)
     - full sign-off of ``carpo_md``; in CI from this commit on
   * - mutants, engine
     - 27 of 30 and 17 of 20 caught
     - full sign-off of ``md_engine``
   * - mutants, top
     - 30 of 30 and 18 of 20 caught
     - full sign-off of ``carpo_md`` and CI (same draw)
   * - gate-level simulation, engine, synthesized and final netlists
     - workload passes from four start states
     - full sign-off of ``md_engine``
   * - equivalence, engine, final netlist against synthesis
     - 230 outputs, 3,084 registers, 218 macro inputs proved equal
     - full sign-off of ``md_engine``
   * - own checks: four-state reset, divider alignment, latency at 2, 4
       and 6 lanes and at the rated input
     - pass, each seen to fail on its fault case
     - ``make checks check-faults``

Coverage now runs in CI on both levels (``signoff run ... --only
lock,design,bench,mutants,coverage`` for the top, ``lock,design,bench,coverage``
for the engine).

Weaknesses of the bench
-----------------------

The full runs at RTL freeze left the survivors below. The run record
"Testbench, mutants and the launch-edge fault" (section Survivors of the RTL
freeze runs and the bin mix) gives the test or the argument for each.

These are now caught, by runs of the top's bench that the engine's
configuration did not run before:

- ``md_engine_control.v:495``, the ``ctu_ready`` case match in the logic of
  ``u_control.height`` stuck at 0 (``edge_narrow``).
- ``md_engine_control.v:172``, ``row[3]`` stuck at 1 in ``row != 0`` for
  ``ar_in_line`` (``edge_narrow``).
- ``md_engine_control.v:439``, the binarizer's ``clear`` inverted, in the
  logic of ``width`` (``edge_narrow``).
- ``md_engine_control.v:418``, ``!job_active`` stuck at 1 in the start of a
  job (``backpressure``).

These still survive, because no port shows them:

- ``md_context.v:365``, bit 1 of ``second_value`` stuck at 0 in the
  initial-state offset of context group 3. It changes only state 19, which
  the engine never reads.
- ``md_engine_control.v:439``, the binarizer's ``clear`` stuck at 0 in the
  logic of ``cmd_height``. The value it writes is written again before any
  walk reads it.
- ``cm_collector.v:164``, ``fifo0_valid`` stuck at 0 in ``!fifo0_valid``, in
  the logic of ``collector_idle``. The engines are never idle while that term
  alone decides, so the picture ends at the same cycle.
- ``md_context.v:553``, engine 1's ``update_valid`` stuck at 0 as the
  condition of ``if (!update_valid)``. The walk ends one cycle early with the
  same writes and the same records.
- The engine clock gate's test enable stuck at 0, set aside by the command.
  Only the scan chains show it.
