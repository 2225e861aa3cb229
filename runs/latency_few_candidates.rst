Latency of few-candidate CUs
============================

The latency run played one candidate per CU as its only input of short CUs,
so the listed miss read as if CUs of two or more candidates held the bound at
the rated input. We added 17 inputs of most-bins CUs (every candidate an AMVP
with 13 context-coded bins, 12 in an 8x8) to the bench's latency run, and so
to ``make check-lanes`` and ``make check-latency-rated`` in both parts:

- CUs of 2, 3, 4, 6, 8, 12 and 16 candidates in pairs per beat, at exactly
  the rated input, in a 64 x 64 and in a 256 x 8 picture (``latency_fixedN_64``
  and ``latency_fixedN_256x8``);
- one and two candidates per CU in the 256 x 8 picture, each beat one to four
  times its rated time after the one before (``latency_spaced1_256x8``,
  ``latency_spaced2_256x8``);
- two to four candidates per CU in a 64 x 64 picture, spaced that way, a pair
  in one beat (``latency_spaced_pairs_64``).

``pace.hex`` now gives a beat's spacing in candidate times, so the bench
offers a pair at its own rated time. The existing twelve cases come out of
the generator byte for byte as before.

Results
-------

Worst latency in core cycles, RTL at ``2ab1e2f``, from ``make check-lanes``
(the four-lane part's own build gave the 4-lane column exactly):

.. list-table::
   :header-rows: 1

   * - input
     - 2 lanes
     - 4 lanes
     - 6 lanes
   * - fixed2_64 / fixed2_256x8
     - **126** / **154**
     - **94** / **154**
     - **82** / **144**
   * - fixed3
     - **78** / **90**
     - **54** / **102**
     - **46** / **92**
   * - fixed4
     - **78** / **106**
     - **60** / **72**
     - **48** / **98**
   * - fixed6
     - 26 / **76**
     - **48** / **58**
     - **36** / **50**
   * - fixed8
     - 26 / 32
     - **40** / **52**
     - 32 / **40**
   * - fixed12
     - 26 / 24
     - 22 / **38**
     - 20 / 26
   * - fixed16
     - 26 / 24
     - 22 / 24
     - 20 / 18
   * - spaced1_256x8
     - **160**
     - **184**
     - **196**
   * - spaced2_256x8
     - **52**
     - **130**
     - **134**
   * - spaced_pairs_64
     - **38**
     - **38**
     - **34**

The twelve earlier inputs read as before (one candidate per CU 154, 134 and
124; spaced 42, 92 and 86). The run misses the bound in 12 of its 29 inputs
at 2 lanes, 16 at 4 and 14 at 6. The worst records:

- fixed2_64: CU 45 of CTU (0,0), two candidates, at every width;
- fixed2_256x8: CU 0 of CTU 3 (2 lanes) or CTU 2 (4 and 6 lanes), so the
  first CU of a CTU in a picture one unit high, which waits at its start for
  the context copy;
- spaced1_256x8: CU 22 of CTU 3 at 2 lanes, CU 21 of CTU 2 at 4, CU 5 of CTU
  2 at 6;
- spaced_pairs_64: CU 2 of CTU (0,0), with only 3, 1 and 1 records over the
  bound.

The cause is the one already listed for one candidate per CU: each short CU
costs the serial fetch, binarize, rate, cost and settle of the CU before it,
and most-bins candidates leave few lane cycles to make it up (none at 4
lanes outside an 8x8). The listing (``latency_rated_backlog``) now gives the
miss as that class of inputs, with these figures.

Checks run
----------

- ``python3 model/test_model.py``: 19 of 19; every generated case matches.
- ``make check-lanes`` and ``make check-latency-rated``, both parts: OPEN on
  ``latency_rated_backlog``.
- ``make check-faults``: each check still fails on its deliberate bug.
- ``signoff run --only design,bench`` on all four levels: design PASS, bench
  failing only on ``run/test=latency``, which is listed.

The latency run's CPU time in the top's sign-off bench went from 0.51 to
0.88 s, and the twelve runs together took 17.0 s on a loaded machine, under
the bench's 40 s. Gate-level latency runs were not timed alone; they repeat
about 1.5 times as many cycles as before.

One most-bins candidate per CU at the rated input
-------------------------------------------------

The run played one most-bins candidate per CU in the 256 x 8 picture only
spaced one to four rated times apart. The same shape at exactly the rated
input (a beat of one candidate every ``ceil(16 / LANES)`` core cycles, 8 at
2 lanes) misses by more, so it was added as ``latency_single_256x8``, written
by the generator as ``latency_spaced1_256x8`` is but with every beat one
rated time after the one before. It is listed with the other inputs in the
bench's latency run, ``make check-lanes`` and ``make check-latency-rated``.
The RTL is unchanged.

The bench plays it last. Played before the three spaced inputs, it moved
the cycle at which each later picture starts, and
``cu_latency_spaced1_256x8_cycles`` read 158 instead of 160 at 2 lanes. At
the end of the run it leaves the 29 earlier inputs reading exactly as before
at every width. From ``make check-lanes`` at 2 lanes:

.. code-block:: text

   cu_latency_single_256x8_cycles: 32 records, mean 138, max 194 core cycles (cu 5 of ctu (2,0), 1 candidates), 30 over 32; candidates one per 25 core cycles on average
   cu_latency_single_256x8_cycles: worst by CTU (0,0) 96 at cu 27 (1,0) 152 at cu 26 (2,0) 194 at cu 5 (3,0) 180 at cu 0

.. list-table:: Worst latency in core cycles, ``make check-lanes`` and ``make check-latency-rated`` in both parts, RTL of ``82c695d``
   :header-rows: 1

   * - input
     - 2 lanes
     - 4 lanes
     - 6 lanes
   * - spaced1_256x8 (before and after)
     - **160**, CU 22 of CTU 3
     - **184**, CU 21 of CTU 2
     - **196**, CU 5 of CTU 2
   * - single_256x8 (new)
     - **194**, CU 5 of CTU 2
     - **184**, CU 21 of CTU 2
     - **196**, CU 0 of CTU 2
   * - worst of the run
     - **160** before, **194** now
     - **184**
     - **196**
   * - inputs over the bound
     - 12 of 29 before, 13 of 30 now
     - 16 of 29, 17 of 30
     - 14 of 29, 15 of 30

At 2 lanes each CU of one candidate gets 8 core cycles at the rated input
against about 14 of serial work, so the queue fills until ``cand_ready``
holds the sender, and candidates are then taken one per 25 core cycles on
average. The mean latency is 138 core cycles, against 78 with the spaced
input, so the last candidate of a CU waits behind a longer queue. At 4 and 6
lanes the new input reads exactly the figures that the spaced input already
gave (means 130 against 119 and 130 against 123), and both take candidates
one per 24 core cycles on average, so there the engine's own pace rather
than the offered spacing sets the worst record. The listing (``latency_rated_backlog``)
now gives 194, 184 and 196 core cycles as the worst figures and names the
new case among the failing runs.

Each check gave the same figures in both parts, and every run ended OPEN on
``latency_rated_backlog``. ``signoff run --only bench`` of ``md_engine`` and
``md_engine_lanes4`` failed only on ``run/test=latency`` (13 and 17 errors,
listed), ``make check-faults`` still failed each check on its deliberate bug,
and the generator's output equals every committed case. Every check and
simulation here ran on one CPU. Gate-level runs of the new input were not
made.
