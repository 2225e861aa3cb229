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

Layout
------

Both parts were laid out from a clean ``build/`` at ``019521f``, side by
side on 15 cores at seven threads each (``THREADS=7 make signoff`` and
``THREADS=7 make signoff-lanes4``).

.. list-table:: Sign-off of the engines at ``019521f``
   :header-rows: 1

   * - figure
     - ``md_engine``
     - ``md_engine_lanes4``
   * - verdict
     - SIGNOFF OPEN, 22 passed
     - SIGNOFF FAIL, 22 passed (electrical)
   * - setup at SS / hold at FF
     - +9.5 / +1.6 ps
     - +9.6 / +6.3 ps
   * - flops, chains
     - 3,134, chains of 784
     - 3,146, chains of 787
   * - cell area, utilization
     - 3,108 um2, 72.5%
     - 3,195 um2, 74.2%
   * - IR drop, worst rail
     - 0.77%
     - 1.19%
   * - power on the workload, TT
     - 15.05 mW
     - 15.58 mW
   * - throughput, workload / most bins
     - 11,567 / 17,852
     - 10,420 / 10,823

The routed engine read -20.9 ps at the flow's report and the ECO took it to
+6.8 ps with 12 resized cells. At four lanes the ECO's detailed route
stopped twice on DRT-1231 (scan inputs of ``u_fifo`` flops) and passed at
the third attempt. Its slew check then failed at TT and FF, though not at
SS::

    fail slew/func/FF: 44 pins over; worst _28462_/A 0.3557 ns (at most 0.32)
    fail slew/func/TT: 18 pins over; worst _28462_/A 0.3261 ns (at most 0.32)

Every one of the 44 pins is a NOR2x1 input on ``net2616``, which the
placement repair gave a single BUFx24 (``place2617``) for 96 loads. The
engine ECO reports and repairs slew at the slow corner only, so it left the
net alone. The miss is listed as ``md_engine_lanes4:electrical``.

The top of the released block failed slack at sign-off::

    fail setup/func/SS: -0.48087 ns, u_cand_rx.in_ready$_DFF_P_/QN to u_distributor.queue_data[0][246]$_DFFE_PP_/D; 781 of 6666 endpoints miss
    fail hold/func/FF: -0.10338 ns, u_picture.err_count_export[24]$_SDFFCE_PN0P_/QN to u_axi_regs.err_count_shadow[24]$_DFF_P_/D; 242 of 6666 endpoints miss
    fail hold/shift/FF: -0.009131 ns, scan_in[18] to u_engine3/scan_in[2]; 2 of 6666 endpoints miss

The launch clock of the worst setup path runs from ``u_clocks.div_half``
through nine hold cells (``hold2975``, ``hold2254``, ``hold2976`` and six
BUFx2) before the ``clk_half`` buffer, 445 ps at SS and 200 ps at FF. The
tree step's hold repair put them there (``4_1_cts.log``)::

    [INFO RSZ-0046] Found 419 endpoints with hold violations.
            0 |       0 |       0 |            0 |    +0.0% | -189.717 | -7428.589 | u_clocks.phase_half_q$_DFF_P_/D
    [INFO RSZ-0032] Inserted 388 hold buffers.

The phase flops sit on raised core leaves, about 277 ps at SS, while the
divider flops hang on the clock mux at 36 ps, so their hold missed by up to
190 ps, and repair buffered the divider's output net, which also roots the
divided tree. The four-lane top's tree step began the same way (-211.6 ps at
``phase_half_q``), and its sign-off failed slack alike (setup -555.5 ps at
SS, hold -92.9 ps at FF); its DRC and flat timing had not ended when this
record was written. The flow's files of the top are those of ``305e3c3``,
whose layout passed, so which leaves the floor raises decides whether the
phase flops miss. The next layout must keep the divider outputs out of hold
repair (dont_touch on those nets) and meet the phase flops' hold on their own
inputs. Until then the routed top of ``305e3c3`` stays the released block's
best database.
