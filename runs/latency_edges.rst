Latency at picture edges and row starts
=======================================

The latency run used to play only single rows of whole 64 x 64 CTUs, with
short CUs offered at exactly the rated input. Eight inputs were added to the
bench's latency run, and so to ``make check-lanes`` and ``make
check-latency-rated``: one-row pictures whose CTUs cross the bottom edge
(256 x 8, 32 and 40) or whose last CTU crosses the right edge (144 and
280 x 64), each CU offered once the one before has its record; a 256 x 128
picture whose row 1 starts on engine 1 alone after row 0 has ended; and
64 x 64 CTUs whose CUs of one, or of two to four, candidates come one to four
rated times apart (``pace.hex``). Each input prints its own figure, and every
record is still checked against the model. The latency run now takes 0.8 s at
2 lanes in sign-off, against 0.2 s.

On the RTL before the repairs (``c17c873``), ``make check-lanes`` read, in
core cycles:

.. list-table:: Worst latency before and after the repairs (bound 32)
   :header-rows: 1

   * - input
     - 2 lanes before / after
     - 4 lanes before / after
     - 6 lanes before / after
   * - 256 x 8
     - 130 / 30
     - 126 / **46**
     - 126 / **66**
   * - 256 x 32
     - 102 / 26
     - 98 / 22
     - 98 / 18
   * - 256 x 40
     - 46 / 26
     - 42 / 22
     - 42 / 18
   * - 144 x 64
     - 70 / 26
     - 62 / 22
     - 62 / 18
   * - 280 x 64
     - 62 / 26
     - 58 / 22
     - 58 / 18
   * - 256 x 128, row 1 on an idle engine
     - 120 / 28
     - 120 / 22
     - 120 / 22
   * - one candidate per CU, spaced
     - **42** / **42**
     - **92** / **92**
     - **86** / **86**
   * - two to four candidates per CU, spaced
     - 20 / 20
     - 24 / 24
     - 22 / 22
   * - one candidate per CU at the rated input
     - **154** / **154**
     - **134** / **134**
     - **124** / **124**

The four earlier inputs read the same before and after (30, 28 and 26 at
2 lanes for the ordinary mix, most bins and CTU starts).

Outside CUs
-----------

The engine control walks the 85 CUs of a CTU in post-order, and each CU
outside the picture took one cycle in ``S_CU`` and one in ``S_NEXT``. In a
256 x 32 picture the 42 CUs of the two lower quadrants follow CU 41, so the
first candidate of the next CTU waited about 90 core cycles. An outside CU is
only ever entered as the first 8x8 of a sibling subtree, since an outside
parent shares its corner with its first child, and every CU of that subtree
is outside. ``S_CU`` now steps from such a leaf straight to the CU after the
subtree's root (``cu_index`` plus 1, 5 or 21), and a crossing CU settled by
rule advances in the same cycle, so ``S_NEXT`` is gone. No flop was added.

Row start on an idle engine
---------------------------

Engine 1 waited in ``S_ROW`` for its snapshot with its clock gated, because
the scheduler kept a gated engine's clock off while its FIFO was empty. It
never saw ``snap_avail`` rise, and only row 1's first beat woke it, after
which the context copy (75 core cycles) and the line-buffer prefetch (26)
ran before CU 0 was fetched. The scheduler now wakes a gated engine when its
``go`` wait ends, or at a row start once its snapshot is there. The wake
alone left CTU starts below row 0 at 36 to 38 core cycles, because the nine
reads of the units above the next CTU, one per two cycles through the
arbiter, began only after CU 84 had settled. They now begin as soon as the
scheduler lets the next CTU start and the CTU's last fetch that reads the
units above it is over (CU 84 in a whole CTU, else the last inside CU of the
top row), and ``S_PRE`` is skipped when they are already in. The engine
stays ungated while a prefetch is due or running. This adds five flops per
engine (3,134 at 2 lanes, 3,146 at 4), so the scan chains are 784 and 787.

Still missed
------------

A picture one unit high misses at 4 and 6 lanes: CTU 3's context copy waits
behind the update walk and snapshot write of CTU 1, which the short CTUs 2
and 3 outrun. Leaving the walk and snapshot out in the last row brought such
pictures to 30 in a trial, but the picture then ended early enough that the
malformed run's candidate 60 core cycles after the last beat no longer fell
inside it, so that trial was not kept. CUs of one candidate still cost the
serial time of fetch, binarize, rate, cost and settle, 14 core cycles at
2 lanes and 13 at 4, at the rated input and wherever short gaps follow each
other below it. Both stay listed under ``latency_rated_backlog``.

The bench's malformed run relies on the picture still being busy 60 core
cycles after its last beat, which holds only because CTU 1's walk and
snapshot keep it busy. Throughput moved by less than 0.2%: 11,567 and 17,852
core cycles per CTU at 2 lanes, 10,420 and 10,823 at 4.
