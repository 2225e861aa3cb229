Four-cycle settle loop tried
============================

At 4 lanes a CU of one candidate gets 4 core cycles at the rated input, while
the loop from one settle to the next takes 6 (specification, section Latency
and throughput), so ``latency_single`` reads 74 and
``latency_single_mix_256x64`` 70. We built the repair that the specification
names, loading the next CU from the settle's compare and leaving only an
adder after the neighbour stage, on a working copy of ``192b046``. It holds
the bound at 4 lanes but misses timing by 151 ps at placement, so the RTL
was not kept. This record gives what the loop needed besides the two named
changes, the figures, and what a repair that closes timing needs.

Changes tried
-------------

The two named changes alone gave 70 and 70. Four more limits showed up in
turn, each found by tracing the engine cycle by cycle:

- The CU walk took 5 core cycles per CU (a cycle in ``S_CU`` to check the CU
  before each fetch), so the fetch of a CU started in the cycle that loaded
  the CU before it, and in a CTU inside the picture every CU entered the
  walk already checked. A fetch read in the settle cycle of the CU two
  before, or the cycle after, took that CU's unit from the settle, because
  its job starts a cycle later.
- At one CU per 4 cycles the fetch reads took 3 of every 4 mode-map cycles,
  and the jobs fell behind until the load waited on a pending unit. Reads of
  units that are not in the map, and the left or above-right unit that the
  8x8 just before supplies at the load, were left out. The jobs got a third
  entry, and a waiting 8x8 unit was written ahead of a longer job (their
  areas never overlap).
- At a CTU's end the walk's end token waited at the queue's head for the
  64x64's 16-unit job to start, holding back the next CTU's first load, and
  the next CTU's copy waited for the last candidate to leave the neighbour
  stage. The end left the queue at the last settle and waited aside, the
  neighbour stage kept its own copy of its nine contexts from each CTU's
  first load, so the copy followed the last candidate out of the lane
  register, and an empty neighbour queue passed a candidate on in the cycle
  it arrived.
- A last candidate waited a cycle for the record before to leave. It went
  when that record left in the same cycle (``rec_ready``).

Latency
-------

Worst latency in core cycles (bound 32) from the bench's latency run, on the
committed cases and as the worst over them and 16 more draws of every
latency input (the reference model's case generator with other seeds, not
committed). Records matched the model in every run.

.. list-table::
   :header-rows: 1

   * - input
     - ``192b046``
     - trial
   * - ``latency_single``, 4 lanes
     - 74 / 76
     - 18 / 18
   * - ``latency_single_mix_256x64``, 4 lanes
     - 70 / 70
     - 26 / 26
   * - worst judged input, 2 lanes
     - 80 / 84, both ``latency_single_mix_3840x8``
     - 72 / 80, both ``latency_single_mix_3840x8``
   * - worst judged input, 4 lanes
     - 74 / 76, both ``latency_single``
     - 32 / 36, both ``latency_spaced2_256x8``
   * - worst judged input, 6 lanes
     - 42 (``latency_fixed2_64``) / 66 (``latency_spaced2_256x8``)
     - 30 / 62, both ``latency_spaced2_256x8``

The misses left at 4 and 6 lanes are CUs of two most-bins candidates in one
beat in 256 x 8, spaced one to four rated times apart, which the committed
draw holds. They miss on 1 and 5 of the 16 other draws at ``192b046`` and on
1 and 4 in the trial. At 2 lanes one candidate of the ordinary mix per CU in
256 x 8 misses on 14 of the 16 other draws at ``192b046`` (worst 64, 28 on
the committed draw) and on 5 in the trial (worst 56). Every other run of the
bench's list (workload, backpressure, the three resets, sync, edge pictures,
AXI, malformed, deep, maxbins, last row) passed at 2, 4 and 6 lanes.

Timing and size
---------------

``make engine-place PART=lanes4`` of both trees, worst setup slack at SS into
each group of registers, from the placed database with estimated wires:

.. list-table:: Setup slack at placement (ps, 1,111 ps period)
   :header-rows: 1

   * - endpoints
     - ``192b046``
     - trial
   * - neighbour stage, first stage
     - +42.9
     - -150.8 (neighbour rate sum)
   * - neighbour stage, second stage
     - +74.7
     - -118.6 (lambda times own rate)
   * - cost
     - +105.9
     - -70.5
   * - neighbour values loaded from the settle
     - +230.6
     - -117.1
   * - split increments stored for the walk
     - +138 or more
     - -108.4
   * - whole engine, WNS / TNS
     - +42.9 / 0
     - -150.8 / -29,357

.. code-block:: text

   worst slack max -150.85
   u_neighbour_rate.stage_neighbour_rate[11]$_DFFE_PP_/D  1045.89 1196.74 -150.85 (VIOLATED)
   u_control.motion_list[5]$_DFFE_PP_/D                   1035.14 1152.24 -117.09 (VIOLATED)

Synthesis (``make engine-synth``) gave 3,785 flops against 3,790 at 4 lanes
and 3,672 against 3,677 at 2 (the cost stage's registers go, the third job
entry and the neighbour stage's contexts come), but 29,128 cells against
26,917 and 4,138 um2 against 3,920 at 4 lanes, 28,169 against 26,149 and
4,041 um2 against 3,801 at 2. Placed, the four-lane engine fills its strip
to 78% against the floorplan's 72%. Most of the growth is the two
multipliers of the second stage and the fetch and job logic.

What a repair needs
-------------------

The loop holds five steps of logic that each fill most of a cycle: the
settle's compare with the load of the neighbour values, the predictors and
motion differences, the neighbour bins' prices, lambda times their rate, and
the adder. Four cycles need one of them out of the loop, not only moved
within it. The compare is needed only by a parent for its split and by a
CU of more than one candidate, which gets 8 cycles or more at the rated
input. A lone 8x8 settles unsplit with its only candidate, so its unit is
known when that candidate leaves the neighbour stage's first stage. Loading
the next CU from there needs the settling CU's closing values (index, CTU,
skip increment, origin, about 25 bits) carried to its settle, and one
record slot checked against the settle that follows. With the fetch of an
8x8 that reads no above-right unit cut to 3 cycles, the 8x8s then make up
for the 5-cycle loop of their parents (per 16x16, 2 x 4 + 2 x 3 + 5 = 19
cycles against 20 of input). The mode-map, CTU-end and copy changes above
are needed as well. This is an estimate from the traces; none of it was
built. The trial's other changes with the cost kept in two stages (a loop
of 5 core cycles) read 48 and 40 on the two inputs.
