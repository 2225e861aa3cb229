RTL repairs and latency at the rated input
==========================================

Six faults of the RTL broke a rule of HEVC, of the specification or of the
interface on legal input. Both parts share the RTL, so each repair applies to
both. Each item got a test in the testbench that fails on the RTL before the
repair, except the reset timing, which no zero-delay simulation can show.

.. list-table:: Repairs and their tests
   :header-rows: 1

   * - fault
     - repair
     - test, and what it gave before the repair
   * - ``PREV_INTRA`` initialized from 155; H.265 gives 154 for a P slice
       (9.3.2.2), so an intra candidate from an initialized row paid 51 for
       the flag's bin 0 instead of 32
     - the header-context table, ``init_value`` and the model's
       ``INIT_VALUES`` say 154; every case regenerated
     - 10 of 12 sign-off runs on the regenerated cases (record mismatches);
       four 8 x 8 intra pictures in ``edge_narrow``: R 384, cost 292 for R
       365, cost 282 at QP 0
   * - a beat taken at the ``clk_half`` edge of the START write entered the
       new picture, slot by slot
     - the distributor judges the picture state once per beat, when it
       copies the beat in, and the picture ends only with no beat of it left
       in the queue
     - ``axi``, third picture: CAND_COUNT 1 right after the START response,
       then record mismatches on engine 0
   * - REC_COUNT missed a record taken at the ``clk_qtr`` edge where the
       reset clears the output register
     - ``out_left`` follows ``dec_valid && dec_ready`` at every edge
     - ``reset_qtr``, eight resets 0 to 3 core cycles after a load: REC_COUNT
       0x4d for 0x55 records taken
   * - a candidate left in an engine FIFO at a picture's end was counted in
       CAND_COUNT but not dropped while BUSY
     - the picture ends only with every engine FIFO empty, so the drop is
       counted in ERR_COUNT and sets STATUS.ERR
     - ``malformed``, one more candidate 0, 24 or 60 core cycles after the
       last beat or during a held record, on 128 x 64 and 80 x 56:
       ERR_COUNT 0 and STATUS 0x2 in all eight
   * - synchronously reset flops took their synchronizer's asynchronous
       assertion untimed, so a reset could double, lose or mix a record
     - each reset synchronizer has a plain register stage, whose timed
       output resets every functional flop; the collector takes no record
       into its hand-off while ``qtr_in_reset_core`` is high
     - no simulation test; the timed reset paths are covered by sign-off's
       setup and hold at SS and FF, and power-up by ``make check-fourstate``

The timed stage moves the reset edge counts by one: the ready outputs are
low from the fifth ``clk_half`` edge of a core reset and from the third of a
``clk_half`` reset, and ``dec_valid`` from the third ``clk_qtr`` edge of a
``clk_qtr`` reset.

Latency at the rated input
--------------------------

The latency run used to offer a CU's candidates only once the engine had
drained the CU before, and the rated-input check played the ordinary mix,
which leaves lane cycles free in every CU. Three inputs were added to the
latency run of both parts and to both latency checks: 32 most-bins AMVP
candidates per CU at exactly the rated input, one candidate per CU at the
rated input, and a row of four CTUs of one or two candidates per CU, each CU
offered once the one before has its record.

Three repairs in the engine's control followed traces of these inputs:

1. The line-buffer write-back takes a bottom unit from the mode-map job
   that covers it, instead of waiting for the job. After an unsplit CU 84
   it had waited 64 of its 80 core cycles.
2. The write-back runs beside the next CTU, and a CTU starts without waiting
   for the pricing copy, which only holds back its first candidate.
3. The mode-map job writes only the units that are read later (a CU's bottom
   row, right column and first unit), 16 in place of 64 for a 64x64.

.. list-table:: Worst latency in core cycles (bound 32), bench latency run
   :header-rows: 1

   * - input
     - 2 lanes before
     - 2 lanes after 1, 2, 3
     - 4 lanes before
     - 4 lanes after 1, 2, 3
   * - most-bins CUs, rated input
     - 28
     - 28, 28, 28
     - 50
     - 50, 50, 50
   * - one candidate per CU, rated input
     - 164
     - 164, 164, 162
     - 144
     - 144, 144, 140
   * - CTU starts after short CUs
     - 94
     - 42, 54, 26
     - 94
     - 46, 54, 22
   * - ordinary mix, paced / rated
     - 30 / 26
     - 30 / 26
     - 22 / 30
     - 22 / 26

The CTU starts now meet the bound. Two inputs still miss it, and both are
listed as ``latency_rated_backlog``. With one candidate per CU, each CU's
fetch, binarize, rate, cost and settle run in series behind the settle of
the CU before, so the engine takes one candidate per 15 core cycles at 2
lanes and 13 at 4 against 8 and 4 rated. At 4 lanes a 13-bin candidate takes
all 4 of its rated cycles, so the roughly 15 idle lane cycles between CUs
are never made up, and they add up over CUs 82 to 84 to 50. A repair would
let a parent's candidates into the pipeline before its last child settles,
which needs the CU's context carried through the binarizer and settle
stages. That was not attempted.

Throughput moved little: 11,810 core cycles per CTU on the workload and
18,106 with most bins at 2 lanes (11,833 and 18,142 before), 10,514 and
11,073 at 4 lanes.

What was not run: a CTU start below row 0 with one engine alone, where the
engine also reads 9 units above from the line buffer, and CU pairs whose
last candidates share one beat. No project run offers either. A trial case
of the second kind, outside the project's runs, went over the bound at 2
lanes, so it is a known weakness of the latency runs.

Parents handed over at their last child
---------------------------------------

With the most-bins input at 4 lanes the rate lanes stood idle for about 15
core cycles at every change of CU, as found above. The engine control took
the next CU's first candidate only after the CU before had settled and the
next CU's neighbours had been fetched, and at the end of each quad tree the
parents follow one another with no spare lane cycles to make that up. Before a
parent the wait is not needed. A parent's neighbours lie outside it and its
last child lies inside, so nothing the child decides can change them.

The control now hands over to the parent at the edge that takes the last
child's last candidate. The parent's fetch then runs while the child is
still in the lanes and the cost stage, and the parent's candidates follow
the child's through the pipeline. Because the control has moved on, the
last candidate latches its CU's depth, split and skip increments, index and
position into closing registers, which feed the settle stage, the split
penalty and the CU's mode-map job. The binarizer's stage registers keep the
depth and increments of the candidate they hold. A crossing CU still
settles from the current CU. Three rules keep the settle exact:

* a last candidate is taken only once the CU before has settled and its
  record has left the engine, so one CU settles at a time against an
  up-to-date children sum, and a record is never overwritten;
* a crossing parent settles by rule only once its last child has settled;
* the hand-over is skipped while a mode-map job is writing. Then the child's
  job always starts at its settle, and a job that does meet a busy one waits
  in the drain state, where no candidate follows that could change the
  settled unit.

A first version queued such a job with its unit (66 flops); with the third
rule the queue is not needed, and the single-candidate input lost 2 core
cycles at 4 lanes (132 to 134). Placement of that version put the worst
setup path from ``u_control.depth`` through the select between the closing
and the current depth into ``u_settle.split_cost`` (+10.8 ps), so the settle
stage now reads the closing registers directly and has its own inputs for a
crossing CU.

.. code-block:: text

   before  cu_latency_maxbins_cycles: 85 records, mean 22, max 50 core cycles, 5 over 32; candidates one per 4 core cycles on average
   after   cu_latency_maxbins_cycles: 85 records, mean 20, max 20 core cycles, 0 over 32; candidates one per 4 core cycles on average

.. list-table:: Worst latency in core cycles (bound 32), before and after
   :header-rows: 1

   * - input
     - 2 lanes
     - 4 lanes
     - 6 lanes
   * - most-bins CUs, rated input
     - 28, 28
     - 50, 20
     - 36, 18
   * - one candidate per CU, rated input
     - 162, 154
     - 140, 134
     - 130, 124
   * - CTU starts after short CUs
     - 26, 26
     - 22, 22
     - 18, 18
   * - ordinary mix, paced / rated
     - 30 / 26, 30 / 26
     - 22 / 26, 22 / 22
     - 18 / 28, 18 / 20

The figures come from the bench's latency run on both parts and from ``make
check-lanes check-latency-rated`` for both parts. The CU records matched
the reference model in every run of both parts.

Throughput gained a little, because the parents no longer wait for the
fetch:

.. list-table:: Core cycles per CTU per engine, before and after
   :header-rows: 1

   * - part
     - ``ctu_cycles``
     - four rows in flight (44 gaps)
     - ``maxbins_ctu_cycles``
     - four rows in flight (44 gaps)
   * - ``carpo_md``
     - 11,810, 11,585
     - 11,984, 11,764
     - 18,106, 17,854
     - 18,118, 17,867
   * - ``carpo_md_lanes4``
     - 10,514, 10,439
     - 11,208, 11,162
     - 11,073, 10,847
     - 11,392, 11,172

The engine gains 29 flops, 3,129 at 2 lanes and 3,141 at 4 after
synthesis, so its chains grow to 783 and 786 and the flow's chain limits
follow. The engine's placement (``make engine-place`` at ``90136a3``)
closes with its worst setup path in the cost stage's adder, which this
change does not touch, and the floorplan check passes with the new chains:

.. code-block:: text

   detailed place report_worst_slack
   worst slack max 19.57
   Startpoint: u_cost.product_low[20]$_DFFE_PP_
   Endpoint: u_cost.out_cost[28]$_DFFE_PP_
   PASS scan_lengths           4 chains of 782 to 783 flops, 3129 in all (SCAN_MAX_LENGTH 783)
   FLOORPLAN CHECK PASSED

The same placement of the RTL before the change (``d6d8cf5``, in a copy of
the tree) gave +40.9 ps, from the FIFO's read position into the binarizer's
stage. The hold on a last candidate lengthens the intake, and the settle
reads the closing registers. Worst setup at placement into the registers
that these paths reach, in ps:

.. list-table:: Setup slack at placement, before and after (SS, 1,111 ps)
   :header-rows: 1

   * - endpoints
     - ``d6d8cf5``
     - ``90136a3``
   * - ``u_binarizer.stage_info`` (from the FIFO's read position)
     - +40.9
     - +21.1
   * - ``u_fifo.read_position``
     - +94.6
     - +53.7
   * - ``u_settle.split_cost``
     - +131.2
     - +61.5
   * - ``u_settle.rec_data``
     - +137.2
     - +115.8
   * - whole engine
     - +40.9
     - +19.6 (``u_cost.out_cost``)

The intake path lost about 20 ps and stays above the engine's worst. No
clock tree, route or sign-off timing was run on the new RTL, so these are
ideal-clock figures.

The testbench's backpressure run changed too. It polled CAND_COUNT every 100
core cycles and stopped the decision sink only after the poll that saw the
last beat go. With the faster engine at 4 lanes every record had left by
then, and the run failed on "no record waits inside the block at the end of
the picture" with 5 errors, where 2 records had waited before the change.
The poll now stops waiting at the last beat, and 6 records wait inside.

One input still misses the bound, and it stays listed as
``latency_rated_backlog``. With one candidate per CU an 8x8 CU still waits
for the CU before it to settle, which is its left, above or above-right
neighbour in most cases. The engine takes one candidate per 14 core cycles
at 2 lanes and 13 at 4 on average, against 8 and 4 rated.
Breaking that dependency needs more than one CU between intake and settle:

* the next CU's neighbour fetch before the CU before has settled, with that
  CU's unit forwarded from the binarizer's stage for a lone 8x8 candidate
  and from the settle stage otherwise;
* each candidate's CU context carried through the lanes and the cost stage,
  a children sum that a parent can use one or two cycles after its last
  child's settle, and room for more than one record in the engine, since
  nothing after the lanes can stall and the collector may hold
  ``rec_ready`` low.

Even then the first 8x8 after a parent waits for the parent's settle, which
needs the parent's own cost, 6 to 10 core cycles after its candidate is
taken at 4 lanes. At 4 lanes the decision port leaves no margin either. It
carries one record per ``clk_qtr`` cycle, which is one per 4 core cycles and
equal to the rated input of CUs with one candidate each, so a record that
falls behind is never made up. A CU that crosses the picture edge adds a record that no candidate
pays for. A single-row picture 72 pixels wide, for example, has 93
candidates and 100 records per row with one candidate per CU, so at 4 lanes
its records fall 28 core cycles behind the rated input whatever the engine
does. The bound's conditions at 4 and 6 lanes need a decision for such
input.

What was not run: the full design's gate-level simulation, coverage and
mutants (sign-off refuses the last two while the latency run fails), and no
layout beyond the engine's placement.

Sign-off while the latency run fails
------------------------------------

Sign-off refuses coverage and mutants while any run fails with no mutant
on, and its gate-level simulation repeats the failing latency run, so
neither part can be signed off while the latency misses stand. The locked
list of open items allows rows for the bench's latency run as
``*:bench:test=latency*``, but sign-off names the item ``run/test=latency``,
so the row carries that name with a reason starting ``tool:``.

On a copy of ``4c0f3b9`` whose latency run leaves out the two missing
inputs, ``signoff run --only design,bench,coverage,mutants -j 4`` on
``carpo_md`` passed all four: lines 99.53% and branches 98.51%, mutants 30 of
30 and 18 of 20 in control logic. The survivors are 94
(``cm_collector.fifo0_valid`` stuck at 0 in ``collector_idle``) and 101
(``md_context.update_valid`` stuck at 0), which no run decides on. That copy
is a measurement only, and sign-off of the committed bench cannot give these
figures.

Layout runs
-----------

Both parts were laid out again in clean clones with ``build/`` on an empty
folder, on 15 cores, side by side. Each run was stopped when a stage failed,
the flow was fixed, and the run was started again in the same clone, where
only the stages whose inputs changed ran again. The fixes:

* ECO detailed route: the engine ECO stopped twice on DRT-1231 (a pin
  without access point) on nets it never touched, at ``412d594`` and
  ``4c0f3b9``. A retry in the same session held at 238 violations for 60
  iterations, the count at the stop. ``scripts/eco_session.sh`` now runs the
  session again with the stopped pin's cell listed, and the new session
  routes that cell's nets from scratch; the speed grade's engine then routed
  clean.
* Engine slew: sign-off of ``md_engine`` read 11 pins up to 328.3 ps at SS
  (limit 320), all on a BUFx5 driving 14 loads 100 um away, which the ECO's
  ``repair_design`` (wire load estimates) left. The top's sizing on
  extracted wires now runs in the engine ECO too (BUFx24, 306.5 ps).
* Flat timing of the released block read -42.8 ps at SS from engine 0's
  ``rec_valid`` into the collector FIFO, 281 ps of slew out of the engine's
  output BUFx2, where the top timed with the engine's view read +141.7 ps.
  The top ECO puts a BUFx12f beside each engine's ``rec_valid`` pin; flat
  setup is now +9.0 ps.
* The speed grade's top ECO stopped with RSZ-3006 when it split the loads
  of ``test_mode``, one of which is the dont_touch clock mux; such loads now
  stay on the driver.

.. list-table:: Results
   :header-rows: 1

   * - level
     - verdict
     - run
   * - ``md_engine``
     - SIGNOFF FAIL, 22 passed; failed coverage, mutants, gatesim; bench
       open
     - ``make signoff`` at ``ff8bf83``
   * - ``carpo_md``
     - SIGNOFF FAIL, 23 passed; failed coverage, mutants, gatesim, levels,
       goals; bench open. Flat timing PASS at SS and FF
     - same
   * - ``md_engine_lanes4``
     - SIGNOFF FAIL, 21 passed; failed coverage, mutants, gatesim, slack,
       electrical; bench open
     - ``make signoff-lanes4`` at ``f270cd4``
   * - ``carpo_md_lanes4``
     - SIGNOFF FAIL, 21 passed; failed coverage, mutants, gatesim, clocks,
       electrical, levels, goals; bench open. Flat timing FAIL: ``clk_core``
       spread 89.5 ps and ``clk_qtr`` to ``clk_core`` skew 108.1 ps at SS,
       hold -2.0 ps at FF
     - same

.. code-block:: text

   SIGNOFF FAIL md_engine (not signed off): 22 passed; failed: coverage, mutants, gatesim; open: bench
   SIGNOFF FAIL carpo_md (not signed off): 23 passed; failed: coverage, mutants, gatesim, levels, goals; open: bench
   FLAT TIMING PASS SS (0 failed, 0 open, 45 s)
   FLAT TIMING PASS FF (0 failed, 0 open, 44 s)
   SIGNOFF FAIL md_engine_lanes4 (not signed off): 21 passed; failed: coverage, mutants, gatesim, slack, electrical; open: bench
   SIGNOFF FAIL carpo_md_lanes4 (not signed off): 21 passed; failed: coverage, mutants, gatesim, clocks, electrical, levels, goals; open: bench
   FLAT TIMING FAIL SS (3 failed, 0 open, 47 s)
   FLAT TIMING FAIL FF (1 failed, 0 open, 47 s)

The timed reset stage of item 6 shows in the top's worst setup path, from
``u_rst_sync_core.rst_sync_timed`` into the collector (+140.9 ps at SS).

The speed grade's remaining misses are each listed with its cause. In the
engine, the ECO's setup repair removed ``scan_in[1]``'s port buffer, and its
hold repair at a margin of 5 ps left two scan inputs that the route then
took to -1.9 ps at FF. At the top, ``test_mode`` runs from its port to the
clock mux and all four engines, and since the mux cells are dont_touch
neither repair nor the ECO buffers it (338 ps at the mux at SS); and
``u_dec_out.out_left``, a flop of its own since the REC_COUNT repair, sits
far from its ``clk_qtr`` leaf (62.3 ps of clock slew at TT, and the 108.1 ps
crossing skew). No run has tried a fix for these yet.

Both floorplan and scan checks failed on the chain limits of the RTL
before the repairs (771 and 774 flops for 775 and 778). The limits follow
the repaired RTL at ``e7167cb``, and ``scripts/check_floorplan.tcl`` run at
that commit on the same placed databases passed for both levels of both
parts, with the broken floorplan case failing as expected.

ECO repairs of the layout misses
--------------------------------

The layout runs above left misses in both parts, each traced to a cell that
the top ECO moves or to a net that no repair reaches. The fixes went into
the two ECO scripts, and both parts were laid out again at ``a0ce07c``
(the RTL before the parent hand-over) to judge them, in the same clones:

* The top ECO moves the ``clk_qtr`` reset synchronizer's flops beside their
  leaf, but left the inverter between them 100 um away at two lanes
  (424.7 ps at its input at SS). Every cell between the flops now moves with
  them in both parts.
* ``u_dec_out.out_left`` has had no reset since the REC_COUNT repair, and
  the placer put it far from its ``clk_qtr`` leaf, towards the collector
  (62.3 ps of clock slew at TT at four lanes). It now moves beside its leaf,
  and an HB3 ahead of its collector loads keeps shift hold, which sign-off
  had read at -12.2 ps at FF at two lanes.
* ``test_mode`` runs from its port buffer to the three clock muxes and all
  four engines. The ECO now gives each engine pin a buffer and puts one
  beside the muxes for them and three of the engine buffers.
* ``scan_in[1]`` of the four-lane engine never had a port buffer: the flow
  buffers no scan input, and the other three got one only from hold repair.
  The record above blamed the ECO's setup repair, which removed nothing. The
  engine ECO now buffers every scan input that meets anything but a buffer,
  and repairs hold at a margin of 10 ps instead of 5.

At ``a0ce07c`` these misses were gone. ``carpo_md`` failed only the
latency-related checks (23 passed), with flat timing passing, and both
four-lane levels passed every check under the rows of these misses, so the
rows were removed. Two new misses came up at four lanes. The moved
synchronizer's reset pins read 347.5 ps at SS, 120 um from ``rst_qtr_n``'s
port buffer, and flat timing still read a ``clk_core`` spread of 85.7 ps and
91.4 ps of skew from ``clk_qtr``, into registers at 272.6 ps and the line
SRAM at 256.4 ps. The ECO's core floor had raised none of them. It measured
``clk_qtr``'s mean with three corners loaded, which read 331.7 ps against
368.4 ps with the slow corner alone, because a divided clock's latency then
mixes the corners. The floor is now measured with one corner (in the
parasitics session where the part loads three), and the reset pins get a
buffer beside the flops and one halfway to the port buffer. On a trial ECO
of that database the floor read 298.4 ps and seven leaves were raised.

Layout of the parent hand-over
------------------------------

Both parts were then laid out from clean clones with the parent hand-over
and the ECO repairs, at 7 threads each. Two stages failed first:

* Global routing of the four-lane engine stopped with 59 gcells one track
  over (M6 38, M4 14, M2 7), beside the context SRAM's pins, at 71%
  utilization after placement (70% before the change). A placement density
  of 0.70 changed nothing, because the placer raises any target under 0.77
  to 0.77 (GPL-0302). The part now routes globally at a layer adjustment of
  0.20 for the platform's 0.25 (``flow/md_engine_lanes4/fastroute.tcl``),
  and detailed routing closed clean.
* Flat timing of the released block at ``79fd6eb`` read 88.7 ps and 88.5 ps
  of skew at SS (limit 80) between ``clk_qtr`` and qtr_in_reset_core's
  first flop, on a core leaf at 275.3 ps. The ECO's core floor, until then
  set only at four lanes, now runs at both. At ``305e3c3`` it raised two
  leaves 21.9 and 17.4 ps under a floor of 292.9 ps, and the worst crossing
  skew fell to 78.5 ps.

.. list-table:: Results
   :header-rows: 1

   * - level
     - verdict
     - setup SS / hold FF (ps)
     - run
   * - ``md_engine``
     - SIGNOFF FAIL, 22 passed; failed coverage, mutants, gatesim (latency
       run)
     - +10.0 / +4.6
     - ``make signoff`` at ``305e3c3``
   * - ``carpo_md``
     - SIGNOFF FAIL, 23 passed; failed coverage, mutants, gatesim, levels,
       goals (latency run). Flat timing PASS: +15.1 / +1.3, spread 68.2 ps,
       crossing skew 78.5 ps
     - +31.8 / +1.3
     - same
   * - ``md_engine_lanes4``
     - SIGNOFF OPEN, 23 passed; open only on the listed latency rows
     - +2.9 / +3.9
     - ``make signoff-lanes4`` at ``e0dcd53``
   * - ``carpo_md_lanes4``
     - SIGNOFF OPEN, 23 passed; open only on the listed latency rows. Flat
       timing PASS: +2.9 / +3.9, spread 76.6 ps, crossing skew 54.9 ps
     - +52.8 / +17.6
     - same

.. code-block:: text

   SIGNOFF FAIL md_engine (not signed off): 22 passed; failed: coverage, mutants, gatesim; open: bench
   SIGNOFF FAIL carpo_md (not signed off): 23 passed; failed: coverage, mutants, gatesim, levels, goals; open: bench
   FLAT TIMING PASS SS (0 failed, 0 open, 46 s)
   FLAT TIMING PASS FF (0 failed, 0 open, 45 s)
   SIGNOFF OPEN md_engine_lanes4 (not signed off): 23 passed; open: bench, coverage, mutants, gatesim
   SIGNOFF OPEN carpo_md_lanes4 (not signed off): 23 passed; open: bench, coverage, mutants, gatesim, levels, goals
   FLAT TIMING PASS SS (0 failed, 0 open, 48 s)
   FLAT TIMING PASS FF (0 failed, 0 open, 49 s)

The four-lane ECO found no leaf 15 ps under its floor (285.5 ps) on the new
layout, and its reset buffers held the synchronizer's reset pins under the
limit (worst slew at the top 287.1 ps). The backpressure run, which had
failed on the four-lane netlists, passed on both. The testbench still draws
its three peers from one random state on the same edge, so another
simulation model may order them differently. Every own check passed in
both runs, and ``make ci`` in a clean clone of ``e0dcd53`` passed 14 of 14.

What was not run: coverage and mutants, which sign-off refuses while the
latency run fails, and gate-level simulation with delays.
