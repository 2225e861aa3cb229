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
