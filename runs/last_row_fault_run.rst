The last-row fault and the last_row run
=======================================

Each engine sets ``last_row`` at START when its first row is the picture's
last, and the context unit reads it as ``snap_unused``. An unused snapshot
gives way to a waiting context command between its bursts. With the compare
in ``md_engine_control`` inverted (``!=`` for ``==`` in the ``start`` branch
of the sequencing block), the only row of a picture one CTU row high is taken
for a row whose snapshot a row below will read. The snapshot written after
CTU 1 then holds every later context command until its last word, and CTU 3
waits with them. Records keep their contents, so only latency shows the
fault, and no run of the bench caught it in the four-lane part while the
latency run failed on its listed misses.

The first input
---------------

The run was first written for a 256 x 8 picture of one or two most-bins
candidates per CU in one beat, each CU offered once the record of the CU
before had been taken (seed 3307 of that profile). On the RTL of ``30215b0``
it read 22 and 26 core cycles at 4 and 2 lanes, and 74 and 70 with the fault.
All 200 draws of the profile showed the fault at 4 lanes.

On the engine with the neighbour stage (record "Latency repair: the
neighbour stage") that input no longer shows it. A CTU's copy and its walk
are now separate commands, the walk of CTU 1 and its snapshot start once
CTU 1 has settled, and CTU 2, offered CU by CU, takes longer than that walk
and snapshot together. The run read 22 and 26 with and without the fault.

The input of the run
--------------------

``+test=last_row`` now replays ``latency_fixed4_256x8`` on its own: a
256 x 8 picture, one row of four CTUs on engine 0 with eight inside 8x8 CUs
each, four AMVP candidates with the most context-coded bins per CU, at
exactly the rated input. At 4 lanes a CTU then takes 128 core cycles, so
CTU 2's candidates have all been priced while the snapshot written after
CTU 1's walk is still being sent, and the copy for CTU 3 meets it. The run
checks every record against the model and fails when any CU takes more than
32 core cycles. It is judged on its own, so that a listed miss of the
latency run cannot hide it.

Worst latency of the run in core cycles (bound 32), RTL of ``ace84e5``, the
fault applied by hand to a scratch copy:

.. list-table::
   :header-rows: 1

   * - RTL
     - 2 lanes
     - 4 lanes
   * - as it stands
     - 22, PASS
     - 30 (CU 0 of CTU 3), PASS
   * - with the fault
     - 22, PASS
     - **50** (CU 0 of CTU 3), FAIL

.. code-block:: text

   ERROR at 617.2 ns, core cycle 556, case latency_fixed4_256x8: latency 50 core cycles (bound 32) from the clk_half edge at cycle 502 to cu 0 engine 0 ctu (3,0) split 0 rule 0 type 2 cost 2385 rate 1492
   cu_latency_last_row_cycles: worst by CTU (0,0) 18 at cu 0 (1,0) 26 at cu 0 (2,0) 26 at cu 0 (3,0) 50 at cu 0
   BENCH FAIL: test last_row, 1 errors

At 2 lanes a CTU of this input takes 256 core cycles, so the snapshot has
ended before CTU 2's candidates have been priced, and the fault does not
show. The fault is a fault of the four-lane part's tests, so the run is
judged there. The margin at 4 lanes is 2 core cycles, from the CTU start of
CTU 3. With the fault the latency run, which plays the same input, read 52
there against 28. At 2 lanes, where that run passes, it catches the fault
too: ``latency_fixed2_256x8`` read 60 against 28 and
``latency_spaced1_256x8`` 38 against 26.

Sign-off
--------

The sign-off command takes at most twelve runs of a bench, and both tops
already have twelve. The run is registered in ``md_engine`` and
``md_engine_lanes4``, which test the engine where it stands through the same
bench.

Commands
--------

The benches were built as ``scripts/lanes_latency.sh`` builds them, from the
checkout and from a copy of ``rtl/`` with the one line changed::

    verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -j 4 \
        -DCARPO_LANES4 -DCARPO_LANES=4 -IRTL/top -IRTL/engine -IRTL/lib --Mdir BUILD/obj \
        --top-module carpo_md_tb -o bench \
        tb/carpo_md_tb.sv tests/benches/carpo_md_lanes4_adapter.v RTL/*/*.v tests/models/asap7_cells.v
    BUILD/obj/bench +test=last_row +period_ns=1.111 +cases=tests/cases

At 2 lanes the build drops ``-DCARPO_LANES4`` and the adapter and sets
``-DCARPO_LANES=2``. Gate-level runs of the fault were not made.
