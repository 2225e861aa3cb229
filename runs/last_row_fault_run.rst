The last-row fault and the last_row run
=======================================

Each engine sets ``last_row`` at START when its first row is the picture's
last, and the context unit reads it as ``snap_unused``. An unused snapshot
gives way to a waiting context command between its bursts. With the compare
in ``md_engine_control`` inverted (``!=`` for ``==`` in the ``start`` branch
of the sequencing block), the only row of a picture one CTU row high is taken
for a row whose snapshot a row below will read. The snapshot written after
CTU 1 then holds the copy and walk at the end of CTU 2 until its last word,
and CTU 3 waits with them. Records keep their contents, so only latency shows
the fault. No run of the bench caught it in the four-lane part. The latency
run's figures moved (``fixed2_256x8`` 154 to 178, ``single_256x8`` 184 to
212), but only on inputs that already miss the bound, so that run failed on
the same 17 inputs as before.

The input
---------

``latency_last_row_256x8`` is a 256 x 8 picture, one row of four CTUs on
engine 0 with eight inside 8x8 CUs each, at lambda 0x100 and QP 32. Each CU
has one or two AMVP candidates with the most context-coded bins, in one
beat. The new bench run ``+test=last_row`` offers each beat at the rated
spacing once the record of the CU before has been taken, checks every record
against the model, and fails when any CU takes more than 32 core cycles. It
is judged on its own, because the latency run already fails on the listed
misses of ``latency_rated_backlog``.

At 4 lanes CTU 2's end command is posted at about core cycle 686, when CU 0
of CTU 3 is taken, while the snapshot has sent 4 of its 32 words. A display
in a scratch copy of ``md_context`` showed it taken at word 8, the end of
that burst, and with the fault only when the snapshot had ended, 58 core
cycles later.

Results
-------

Worst latency of the run in core cycles (bound 32), RTL of ``30215b0``, the
fault applied by hand to a scratch copy:

.. list-table::
   :header-rows: 1

   * - RTL
     - 2 lanes
     - 4 lanes
   * - as released
     - 26, PASS
     - 22 (CU 0 of CTU 3), PASS
   * - with the fault
     - **70** (CU 0 of CTU 3), FAIL
     - **74** (CU 0 of CTU 3), FAIL

.. code-block:: text

   ERROR at 848.2 ns, core cycle 764, case latency_last_row_256x8: latency 74 core cycles (bound 32) from the clk_half edge at cycle 686 to cu 0 engine 0 ctu (3,0) split 0 rule 0 type 2 cost 15503 rate 8666 [00087680000f23fff1800e9002000600]
   cu_latency_last_row_cycles: worst by CTU (0,0) 18 at cu 0 (1,0) 18 at cu 0 (2,0) 18 at cu 0 (3,0) 74 at cu 0
   BENCH FAIL: test last_row, 1 errors

The case is the draw of seed 3307. We played the same profile with seeds
3300 to 3499 on both widths:

.. list-table:: 200 draws of the profile
   :header-rows: 1

   * - width
     - without the fault
     - with the fault
   * - 4 lanes
     - 18 to 30, all 200 hold
     - 62 to 82, all 200 miss
   * - 2 lanes
     - 26 or 30 in 184, 34 in 16
     - 39 of those 184 miss (38 to 74)

At 4 lanes the fault shows in every draw, and its wait is the rest of the
snapshot, not the CUs' own latency. An engine that settles CUs sooner should
keep the miss while the snapshot still runs when CTU 2 ends. The 16 draws
that miss at 2 lanes without the fault miss at CU 0 of CTU 3 with two
candidates, where the CTU start waits for the context copy behind CTU 2's
walk. That is the class that ``latency_rated_backlog`` gives for pictures one
unit high, but with this gated, most-bins input it is not listed. Seed 3307
holds at 2 lanes with 6 core cycles to spare.

Sign-off
--------

The sign-off command takes at most twelve runs of a bench, and both tops
already have twelve. The run is registered in ``md_engine`` and
``md_engine_lanes4``, which test the engine where it stands through the same
bench. In a scratch copy of each top's design file with the run added as a
thirteenth, the run passed (figures 26 and 22) and ``design`` failed on
``bench/runs: 13 runs (at most 12)``.

.. list-table:: ``signoff run CONFIG --only design,bench -j 4``
   :header-rows: 1

   * - configuration
     - ``run/test=last_row``
     - verdict
   * - ``md_engine_lanes4``
     - BENCH PASS, 22
     - PARTIAL, bench open on the latency run alone
   * - ``md_engine_lanes4`` with the fault
     - BENCH FAIL, 74
     - FAIL (bench)
   * - ``md_engine``
     - BENCH PASS, 26
     - PARTIAL, bench open on the latency run alone
   * - ``md_engine`` with the fault
     - BENCH FAIL, 70
     - FAIL (bench)
   * - ``carpo_md_lanes4``, ``carpo_md``
     - not played
     - PARTIAL, bench open on the latency run alone

With the fault, every other run of the four-lane top passed.

Commands
--------

The benches were built as ``scripts/lanes_latency.sh`` builds them, from the
checkout and from a copy of ``rtl/`` with the one line changed::

    verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -j 4 \
        -DCARPO_LANES4 -DCARPO_LANES=4 -IRTL/top -IRTL/engine -IRTL/lib --Mdir BUILD/obj \
        --top-module carpo_md_tb -o bench \
        tb/carpo_md_tb.sv tests/benches/carpo_md_lanes4_adapter.v RTL/*/*.v tests/models/asap7_cells.v
    BUILD/obj/bench +test=last_row +period_ns=1.111

At 2 lanes the build drops ``-DCARPO_LANES4`` and the adapter and sets
``-DCARPO_LANES=2``. The run takes 0.04 s. We also ran
``python3 model/test_model.py`` (19 of 19), compared every case written by
``python3 model/gen_cases.py --out`` with ``tests/cases`` (50 cases, no
difference) and ran the sign-off commands above. Gate-level runs, coverage,
mutants and 6 lanes were not run.

The engine with the neighbour stage
-----------------------------------

On the RTL of ``0b74d8a`` (the neighbour stage with the faster update walk)
neither earlier input shows the fault. The copy for the next CTU is now a
command of its own, asked for once a CTU's candidates are priced, and the
snapshot gives way to a copy at every burst in any row. Only the walk still
depends on ``snap_unused``, so the fault holds back the walk of CTU 2 alone.
In a row of four CTUs nothing waits for that walk, since CTU 3 is the last
and asks for no copy. ``latency_last_row_256x8`` read 22 and 18 core cycles
at 2 and 4 lanes with and without the fault, and ``latency_fixed4_256x8`` in
the latency run read 24 at 2 lanes and 28 at 4 either way.

A display in a scratch copy of ``md_engine`` showed the walk being held.
At 2 lanes with the new input below, the walk of CTU 1 ends at core cycle
480 and the snapshot starts, and CTU 2 settles at 503. Without the fault the
walk of CTU 2 is taken at 507 and the copy for CTU 4 at 628. With it the walk
waits for the end of the snapshot at 554 and ends at 657, and the copy for
CTU 4, asked for at 625, is taken only then.

So the run then played ``latency_last_row_320x8``, a 320 x 8 picture with five
CTUs on engine 0, two most-bins AMVP candidates per CU in one beat, lambda
0x100 and QP 32, seed 3320. A beat comes every 16 core cycles at both widths.
That is the rated input at 2 lanes and half of it at 4. No beat waits for a
record, as it did for the gated 256 x 8 input, whose profile this one
replaces.

.. list-table:: Worst latency of the last_row run in core cycles (bound 32), RTL of ``0b74d8a``
   :header-rows: 1

   * - input
     - lanes
     - without the fault
     - with the fault
   * - ``latency_last_row_256x8``, gated
     - 2
     - 22, PASS
     - 22, PASS
   * - ``latency_last_row_256x8``, gated
     - 4
     - 18, PASS
     - 18, PASS
   * - ``latency_last_row_320x8``, a beat per 16 core cycles
     - 2
     - 30 (CU 0 of CTUs 3 and 4), PASS
     - **58** (CU 0 of CTU 4), FAIL
   * - ``latency_last_row_320x8``, a beat per 16 core cycles
     - 4
     - 22, PASS
     - **46** (CU 0 of CTU 4), FAIL

.. code-block:: text

   ERROR at 759.4 ns, core cycle 684, case latency_last_row_320x8: latency 58 core cycles (bound 32) from the clk_half edge at cycle 622 to cu 0 engine 0 ctu (4,0) split 0 rule 0 type 2 cost 618 rate 431 [00006bc000009abfdf80209002000800]
   cu_latency_last_row_cycles: worst by CTU (0,0) 22 at cu 0 (1,0) 26 at cu 0 (2,0) 26 at cu 0 (3,0) 30 at cu 0 (4,0) 58 at cu 0
   BENCH FAIL: test last_row, 1 errors

Every candidate has 12 context-coded bins, so the timing does not depend on
the draw. Seeds 3300 to 3339 of the profile all gave 30 and 58 at 2 lanes and
22 and 46 at 4. The window is narrow, because the held walk must still be
running when the copy for CTU 4 is asked for. With a beat every 18 core
cycles the walk is still held, but the run reads 30 and 22 with the fault
too. With one every 14, above the rated input at 2 lanes, it reads 34
without the fault there. The margin without the fault is 2 core cycles at
2 lanes, where the copies for CTUs 3 and 4 wait a few core cycles for the
end of a snapshot burst.

The benches were built as under Commands, from the checkout and from a
scratch copy of ``rtl/`` with the one line changed. These runs of the bench
pass at 2 and 4 lanes on this tree: axi, backpressure, deep, edge_narrow,
last_row, malformed, maxbins, reset_core, reset_half, reset_qtr, sync and
workload. The latency run fails on its listed misses,
at 2 lanes ``latency_single_mix_256x8`` (64) and ``latency_single_mix_256x64``
(34), and at 4 lanes ``latency_single`` (82) and
``latency_single_mix_256x64`` (76). ``python3 model/test_model.py`` passed
(19 of 19), and every case written by ``python3 model/gen_cases.py --out``
equals ``tests/cases`` (54 cases). ``signoff run CONFIG --only design,bench
-j 4`` gave PARTIAL on ``md_engine`` and ``md_engine_lanes4``, with the bench
open on the latency run alone and ``bench_cu_latency_last_row_cycles`` at 30
and 22. Gate-level runs, coverage, mutants, 6 lanes, ``make check-lanes`` and
the sign-off runs with the fault were not run.

The update walk of two bins a cycle
-----------------------------------

On the RTL of ``e27a5b9`` the walk applies up to two bins per core cycle, and
``latency_last_row_320x8`` of two candidates per CU read 26 core cycles at 2
lanes and 22 at 4 with and without the fault. A CTU took 128 core cycles of
input against about 68 of walk, so the snapshot after CTU 1 had ended before
CTU 2 asked for its walk.

The case now has CUs of two and one most-bins candidates in turn, still
packed two to a beat with a beat every 16 core cycles, which is the rated
input at 2 lanes. A CTU then gets 96 core cycles of input. A display of the
context unit's states and commands in scratch copies of ``md_context`` gave
these core cycles at 2 lanes:

.. list-table:: Context commands of the last_row run, 2 lanes
   :header-rows: 1

   * - event
     - as built
     - with the fault
   * - walk of CTU 1 ends, snapshot starts
     - 384
     - 384
   * - copy for CTU 3 asked, taken
     - 402, 403 (word 8)
     - 402, 407 (word 16)
   * - walk of CTU 2 asked, taken
     - 410, 415 (word 12)
     - 410, 458 (snapshot ended)
   * - copy for CTU 4 asked, taken
     - 499, 499
     - 499, 527

.. code-block:: text

   ERROR at 617.2 ns, core cycle 556, case latency_last_row_320x8: latency 58 core cycles (bound 32) from the clk_half edge at cycle 494 to cu 0 engine 0 ctu (4,0) split 0 rule 0 type 2 cost 6251 rate 4219 [00041ec000061affe780189002000800]
   cu_latency_last_row_cycles: worst by CTU (0,0) 26 at cu 6 (1,0) 26 at cu 0 (2,0) 26 at cu 0 (3,0) 30 at cu 0 (4,0) 58 at cu 0
   BENCH FAIL: test last_row, 1 errors

.. list-table:: Worst latency of the last_row run in core cycles (bound 32), RTL of ``e27a5b9``
   :header-rows: 1

   * - input
     - lanes
     - without the fault
     - with the fault
   * - two candidates per CU, one beat each
     - 2
     - 26, PASS
     - 26, PASS
   * - two candidates per CU, one beat each
     - 4
     - 22, PASS
     - 22, PASS
   * - two and one in turn, two to a beat
     - 2
     - 26, PASS
     - **58** (CU 0 of CTU 4), FAIL
   * - two and one in turn, two to a beat
     - 4
     - 22, PASS
     - **50** (CU 0 of CTU 4), FAIL

Seeds 3300 to 3339 of the new profile all gave these figures at both widths,
since the counts and every candidate's 12 bins are fixed. Other inputs we
tried gave less margin. One and two in turn read 26 and 26 at 2 and 4 lanes
without the fault and 58 and 46 with it. Two, two, one and one in turn read
30 and 26 without the fault and 66 and 58 with it. One or two candidates per
CU at random, two to a beat, read 30 to 34 without the fault at both widths
on seeds 3320 to 3325, so that input misses the bound on some draws with the
RTL as built.

The benches were built as under Commands, from this tree and from a scratch
copy of ``rtl/`` with the one line changed. Besides the last_row run, the
latency run was played on the RTL as built and gave the figures of the
specification (misses at 64 and 48 at 2 lanes, and 74, 70 and 50 at 4).
``python3 model/test_model.py`` passed (19 of 19), and every case written by
``python3 model/gen_cases.py --out`` equals ``tests/cases`` (55 cases), with
only ``latency_last_row_320x8`` changed, so the latency run's inputs are as
before. The other bench runs, the sign-off runs, 6 lanes, gate-level runs,
coverage and mutants were not run.
