Latency repair: the neighbour stage
===================================

CUs of few candidates missed the latency bound at and below the rated input
in both parts, up to 194 core cycles at 2 lanes and 184 at 4 (record
"Latency of few-candidate CUs"). The engine handed an 8x8 CU over only once
the CU before had settled, since that CU is usually its left, above or
above-right neighbour, and then ran the CU's fetch, binarization, rate, cost
and settle in series, about 14 core cycles a CU at 2 lanes against 8 rated
per candidate. In a picture one unit high every CTU also waited at its start
for the pricing copy, behind the walk of the CTU before, and at every
crossing CU for the pipeline to drain.

Cause and fix
-------------

Of a candidate's bins only the split and skip flags, the motion-difference
flags and the MPM flag (and their bypass bins) depend on the neighbours. The
engine now lists a candidate's own bins from the FIFO head and prices them
in the rate lanes while the CU before is still in the pipeline. The priced
candidates wait in a short queue in a new neighbour stage until their CU's
neighbour values are loaded, which happens once the CU before has settled.
The fetch reads the mode map earlier, once the CU two before has settled,
and the one unit that the CU before can still change is taken from its
settle. From one settle to the next there are now 6 core cycles.

Three more changes keep the engine from draining:

- Crossing CUs and CTU ends are queued in CU order as tokens, so the walk of
  the engine control goes on past them.
- The next CTU's pricing copy is asked for once the CTU's candidates have
  left the neighbour stage, and the CTU's update walk and write-back start
  once it has settled, as commands of their own.
- The update walk looks up its next final CU while it applies the bins of
  the one before, and may read the mode map between the write-back's reads.
  A CTU of eight most-bins 8x8s now walks in about 100 core cycles, where it
  took about 140.

At first the neighbour stage's second stage priced all six flags from the
pricing set, and placement read -280 ps on that path (``make engine-place``
at ``881e575``). The split and skip flags moved to the first stage, and the
other flags' costs, which have one context each, are read from registers.

Latency
-------

Worst latency in core cycles, from ``make check-lanes``, before (RTL at
``30215b0``) and after (RTL at ``e2fd2ac``). Italics mark inputs beyond the
decision port's or the update walk's rate (specification, Latency and
throughput), which the bench now reports without judging them.

.. list-table::
   :header-rows: 1

   * - input
     - 2 lanes
     - 4 lanes
     - 6 lanes
   * - single (64 x 64, one per CU)
     - 154 → 26
     - 134 → **82**
     - 124 → *82*
   * - spaced_single
     - 42 → 18
     - 92 → 26
     - 86 → 30
   * - fixed2_64 / fixed2_256x8
     - 126 / 154 → 22 / 28
     - 94 / 154 → 22 / *106*
     - 82 / 144 → **46** / *108*
   * - fixed3_64 / fixed3_256x8
     - 78 / 90 → 18 / 20
     - 54 / 102 → 18 / *52*
     - 46 / 92 → 18 / *66*
   * - fixed4_64 / fixed4_256x8
     - 78 / 106 → 22 / 24
     - 60 / 72 → 18 / 28
     - 48 / 98 → 20 / *48*
   * - fixed6_64 / fixed6_256x8
     - 26 / 76 → 22 / 24
     - 48 / 58 → 18 / 20
     - 36 / 50 → 20 / 32
   * - fixed8_64 / fixed8_256x8
     - 26 / 32 → 22 / 24
     - 40 / 52 → 18 / 20
     - 32 / 40 → 20 / 26
   * - spaced1_256x8
     - 160 → 26
     - 184 → *108*
     - 196 → *114*
   * - spaced2_256x8
     - 52 → 28
     - 130 → 32
     - 134 → **50**
   * - spaced_pairs_64
     - 38 → 22
     - 38 → 18
     - 34 → 20
   * - spaced_mix_64
     - 34 → 22
     - 34 → 18
     - 36 → 20
   * - single_256x8
     - 194 → *120*
     - 184 → *124*
     - 196 → *124*
   * - worst judged
     - 194 → 28
     - 184 → **82**
     - 196 → **50**

The other inputs (edge pictures, rows, the ordinary mix) moved from 22 to
30 to 18 to 24. At 4 lanes one candidate per CU in a 64 x 64 picture still
misses: each CU gets 4 core cycles and the loop takes 6 wherever a CU's
neighbour lies in the CU before. The 6-lane part is not built.

Review
------

The change was reviewed as the requirements ask for a change of the
architecture, by working cases through it against the specification, and
about 2,000 random pictures at 2 and 4 lanes matched the model record for
record. The review found three inputs of the ordinary mix at exactly the
rated input that miss the bound at 2 lanes, which the latency run did not
play, and the run now plays them (``latency_single_mix_256x8``,
``latency_pairs_mix_256x8``, ``latency_single_mix_256x64``):

.. list-table:: ``make check-lanes``, RTL at ``fc3a650``
   :header-rows: 1

   * - input
     - 2 lanes
     - 4 lanes
     - 6 lanes
   * - 256 x 8, one candidate per CU
     - **82**
     - *98*
     - *98*
   * - 256 x 8, one or two per CU
     - **40**
     - *88*
     - *90*
   * - 256 x 64, one per CU
     - **34**
     - **76**
     - *76*

In the 256 x 8 pictures a CTU's walk applies 47 to 59 bins, fewer than the
next CTU's candidates take core cycles, but takes 72 to 86: the finder steps
over outside and crossing nodes one a cycle, the walk waits for the mode map
behind the next CTU's fetches and writes, and the copy for the CTU after
next waits for the snapshot's first burst. In 256 x 64 the 16-unit write of
CTU 0's winning 64x64 CU (settled at core cycle 797) is still running when
CU 0 of CTU 1 settles (811), whose write then waits, and CU 1's neighbour
values wait with it until 823. The latency rows of the released part are
listed again. The review's proposals, none of them made yet: a snapshot
that gives way to a copy at any burst, a finder that descends through
crossing nodes at once, walk reads ahead of the other half's writes, and a
second waiting entry for mode-map writes.

Throughput
----------

.. list-table:: Bench on RTL, core cycles per CTU per engine
   :header-rows: 1

   * - part
     - ``ctu_cycles``
     - ``maxbins_ctu_cycles``
   * - ``carpo_md``, ``30215b0`` → ``e2fd2ac``
     - 11,585 → 10,373
     - 17,854 → 11,061
   * - ``carpo_md_lanes4``, ``30215b0`` → ``e2fd2ac``
     - 10,439 → 10,097
     - 10,847 → 10,122

A most-bins candidate now holds the lanes for its 7 own bins, 4 core cycles
at 2 lanes, so the released part holds 4K120 (13,600) on the most-bins
picture too.

Size
----

.. list-table:: Engine, ``make engine-synth`` and ``make engine-place``
   :header-rows: 1

   * - part
     - flops
     - cell area after synthesis (um2)
     - strip utilization after placement
   * - ``md_engine``, ``83a554e`` → ``e2fd2ac``
     - 3,135 → 3,588
     - 3,347 → 3,705
     - 70% → 77%
   * - ``md_engine_lanes4``, ``83a554e`` → ``e2fd2ac``
     - 3,147 → 3,701
     - → 3,844
     - → 80%

The queue, the neighbour stage's two register stages, the third neighbour
unit, the tokens and the fetched CU's registers account for the new flops.
The die and the strips are kept, so the engine strips are fuller.

Mutants
-------

With the latency run passing, sign-off ran coverage and mutants on the
released part for the first time (``signoff run signoff/md_engine.toml
--only design,bench,coverage,mutants`` at ``e2fd2ac``). Both passed. The four
survivors of the engine's draw were worked through by hand:

- 16, a bit of the QP initialization stuck at 0 in the lane that sets
  header contexts 3, 11 and 19. The bit is 0 in the initial values of
  contexts 3 and 11 and changes only context 19, a spare state of the header
  words that no bin uses, so no rate and no record can show it.
- 93, ``clear`` stuck at 0 in the logic of ``cmd_height``. The register is
  written again before any command that uses it, so no output shows it.
- 96, ``!end_queued`` stuck at 1 in ``flush_ok``. The next CTU's first CU
  cannot be loaded before the previous CTU's end token has been served, and
  its candidates therefore cannot all have left the neighbour stage, so
  ``flush_ok`` cannot rise while an end token waits. The term is redundant.
- 100, ``!job_pending`` stuck at 1 in ``fetch_free``. A fetch that starts
  while a mode-map job waits could read a unit of the waiting job's CU. That
  CU is the CU before the one fetched, whose units the load replaces from
  its settle, so the term is redundant too.

No test can catch them, so none was added. The two redundant terms are kept
as interlocks.

The top's draw at ``e2fd2ac`` left four survivors too: 17 (the lane count
of an intra candidate taken as an AMVP one, which changes only timing), 90
(``!intake_done`` stuck at 1 in ``accept``), 95 (``!prefetch_done`` stuck at
0 in ``gate_ok``, timing only) and 98 (``fifo0_valid`` stuck at 0 in the
collector's ``collector_idle``). 17 and 95 change only timing within the
bound. For 90 the malformed run now ends with latency_ctu at full input
rate, each one-candidate CU followed by a copy of its candidate in the
empty second slot of its beat, which the engine must drop even while the
CU's neighbours are still being fetched (169 drops). For 98 the reset_qtr
run now ends with a ``clk_qtr`` reset across the end of the small picture,
so the last record waits in the collector's FIFO while STATUS must still
read BUSY. Each new step fails with its mutant applied by hand and passes
without it, at 2 and at 4 lanes. Since the review's three inputs were added
the latency run fails again at both widths, and sign-off refuses coverage
and mutants until it passes, so the command has not yet judged these two
draws with the new steps.
