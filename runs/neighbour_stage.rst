Latency repair: the neighbour stage
===================================

CUs of few candidates miss the latency bound at and below the rated input in
both parts (record "Latency of few-candidate CUs"). The engine hands an 8x8
CU over only once the CU before has settled, since that CU is usually its
left, above or above-right neighbour, and then runs the CU's fetch,
binarization, rate, cost and settle in series, about 14 core cycles a CU at
2 lanes against 8 rated per candidate. We built a repair, laid it out in both
parts and took it back out, because it does not fit the block's outline.
This record keeps what it gave. The RTL of the repair is that of commit
``ace84e5`` (flow settings at ``e2fd2ac``, top ECO at ``3131914``); the tree
from ``d1a3e37`` to ``0cddc25`` has the engine without it. From ``0b74d8a``
on the repair is back, in a larger outline (record "Latency repair laid
out").

The change
----------

Of a candidate's bins only the split and skip flags, the motion-difference
flags and the MPM flag (and their bypass bins) depend on the neighbours. The
repaired engine lists a candidate's own bins (at most 7) from the FIFO head
and prices them in the rate lanes while the CU before is still in the
pipeline. The priced candidates wait in a short queue in a new neighbour
stage until their CU's neighbour values are loaded, once the CU before has
settled, and a unit inside that CU is then taken from its settle. Two stages
add the neighbour-dependent bins. From one settle to the next there are 6
core cycles. Crossing CUs and CTU ends are queued in CU order as tokens, the
next CTU's pricing copy is asked for once a CTU's candidates have left the
neighbour stage, and the update walk looks up its next final CU while it
applies bins.

Latency and throughput
----------------------

.. list-table:: Worst latency in core cycles, ``make check-lanes``; italics are inputs beyond the port's or the walk's rate
   :header-rows: 1

   * - input
     - 2 lanes, without / with
     - 4 lanes, without / with
   * - single (64 x 64, one per CU)
     - 154 / 26
     - 134 / **82**
   * - fixed2_64 / fixed2_256x8
     - 126 / 154 → 22 / 28
     - 94 / *154* → 22 / *106*
   * - fixed4_64 / fixed4_256x8
     - 78 / 106 → 22 / 24
     - 60 / 72 → 18 / 28
   * - fixed6_256x8
     - 76 → 24
     - 58 → 20
   * - spaced1_256x8, spaced2_256x8
     - 160, 52 → 26, 28
     - *184*, 130 → *108*, 32
   * - spaced_pairs_64, spaced_mix_64
     - 38, 34 → 22, 22
     - 38, 34 → 18, 18
   * - single_256x8
     - *194* → *120*
     - *184* → *124*
   * - single_mix_256x8
     - 170 → **82**
     - *158* → *98*
   * - pairs_mix_256x8
     - 136 → **40**
     - *140* → *88*
   * - single_mix_256x64
     - 120 → **34**
     - 102 → **76**
   * - worst judged
     - 170 → **82**
     - 134 → **82**

The figures without the repair are from the RTL of ``d1a3e37``, those with it
from ``fc3a650``. Every record matched the model in every run, and all other
runs of the bench passed at both widths. The bench's throughput figures
moved from 11,565 to 10,373 core cycles per CTU (workload) and from 17,849
to 11,061 (most bins) at 2 lanes, and from 10,417 to 10,097 and 10,821 to
10,122 at 4, since a most-bins candidate holds the lanes for its 7 own bins
only.

The repair still missed the bound in three cases. In a picture one unit
high of CUs of one or two ordinary candidates, a CTU's walk applies fewer
bins than the next CTU's candidates take core cycles, but takes longer: it
steps over outside and crossing nodes one a cycle, waits for the mode map
behind the next CTU's fetches and writes, and the next copy also waits for
the snapshot's first burst. In 256 x 64 the 16-unit mode-map write of a
winning 64x64 is still running when the next CTU's first CU settles, and the
second CU's neighbour values wait for that CU's write. At 4 lanes a CU of one
candidate gets 4 core cycles, against the loop of 6. A prototype on top of
it that lets the snapshot give way to a copy at any burst, descends through
crossing nodes in one step and lets walk reads go ahead of the other half's
mode-map writes read 28 (from 40) and 64 (from 82) on the two 256 x 8 inputs
and left 256 x 64 at 34. It was not laid out.

Size and layout
---------------

.. list-table:: Engine
   :header-rows: 1

   * - part
     - flops
     - cells after synthesis (um2)
     - strip utilization after placement
   * - ``md_engine``, without → with
     - 3,135 → 3,588
     - 3,347 → 3,705
     - 70% → 76.9%
   * - ``md_engine_lanes4``, without → with
     - 3,147 → 3,701
     - → 3,844
     - → 79.8%

The queue, the neighbour stage's two register stages, the third neighbour
unit, the tokens and the fetched CU's registers account for the new flops.
Both engines were laid out with the repair (``make signoff`` and ``THREADS=7
make signoff-lanes4`` from clean clones of ``e2fd2ac``). Global routing had
no overflow, detailed routing left no violation, and the engines' sign-off
read setup +10.7 ps at SS and hold +5.4 ps at FF at 2 lanes, +9.2 and
+8.3 ps at 4. So the fuller strips route and close timing. At 2 lanes
``md_engine`` was SIGNOFF OPEN on its latency rows alone (22 passed), with
3,541 um2 of cells routed (3,145 without the repair), 16.1 mW on the
workload (15.0) and 0.79% of IR drop (0.77). The four-lane run was stopped
once its engine had been signed off.

The block's outline could not take it. The floorplan check read the engine
strips at 76.9% and 79.8% after placement, against the floorplan's 60% to
72%, and the top at 58.2% flattened, against 50% to 58% around the 54% that
the requirements set (53.9% without the repair), before the clock tree,
hold buffers and ECO, which took the released layout from 53.9% at
placement to 57.5% at the end. The floorplan check
failed in CI on the engine. Since the die area is a goal set at RTL freeze
(36,760 um2 against 35,832 now) and no such miss may be listed, the repair
cannot be built into this outline, and the tree goes back to the engine
without it.

The top's ECO stopped on the repaired layout with ODB-1200: placement had
split the ``clk_qtr`` reset synchronizer's reset net between its two flops,
and the ECO inserted one buffer for both pins. At ``3131914`` it buffers
each net on its own, and the top then built, but its sign-off failed on
two items: func and shift hold -16.3 ps at FF, and every gate-level run of
the final netlist, which saw ``dec_valid`` high at the start while
``clk_qtr`` was in reset. The second was first taken for a fault of that
change of the ECO. It was not: the bench counted the power-on reset's
``clk_qtr`` edges from power-on, before the divider is aligned (record
"Latency repair laid out", section The power-on reset check). Setup read
+112.2 ps at SS, power 83.2 mW (79.1 without the repair) and IR drop 0.49%.
The level check read 61.8% of the top's core flattened at the end, and the
flat timing check the same -16.3 ps of hold.

Review
------

The repair was reviewed by working cases through it, and about 2,000
random pictures at 2 and 4 lanes matched the model record for record. The
review found the three inputs of the ordinary mix above, which the latency
run now plays, and showed that a bins count alone does not decide whether
the walk keeps up. The bench therefore judges every input but those that
the port's or the walk's arithmetic rules out, each worked out in the
specification.

Mutants
-------

With the repair and before those three inputs were added, the latency run
passed at 2 lanes, and sign-off ran coverage and mutants on the released
part: both passed (``signoff run --only design,bench,coverage,mutants`` on
``md_engine`` and ``carpo_md`` at ``e2fd2ac``). Two survivors of the top's
draw got tests that stay in the bench: copies of a one-candidate CU's last
candidate in the empty slot of its beat, which the engine must drop (end of
the malformed run), and a ``clk_qtr`` reset across the end of a picture,
through which STATUS must read BUSY until the last record has left (end of
the reset_qtr run). Each fails with its mutant applied by hand and passes
without it at both widths. Both pass on the engine without the repair too.

Open
----

The latency bound for CUs of few candidates needed more engine area than
the outline of the time gave. The outline has since grown to the die-area
goal and the block misses the utilization target instead (record "Latency
repair laid out").
