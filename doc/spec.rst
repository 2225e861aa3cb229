CARPO-MD specification
======================

CARPO-MD is the CTU mode-decision stage of an HEVC encoder core. The search
stages send it priced-out candidates (mode, vectors, distortion and residual
bits). For every candidate it estimates the header rate from CABAC context
states, adds the distortion to the lambda-weighted rate, keeps the best
candidate of each CU, settles the CU quad tree of the CTU and sends one
decision record per CU to the reconstruction stage. Four CTU engines work on
four CTU rows at once in HEVC wavefront order, two CTUs behind the row above.

The block is built in ASAP7 at 900 MHz. This document is the reference for the
RTL, the Python reference model (``model/``) and the testbench. Ports and
registers are in the interface specification (Interface, all sections).

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - clock
     - source
     - period
     - contents
   * - ``clk_core``
     - port, west edge
     - 1.111 ns
     - engines, distributor, scheduler, shared-memory arbiter, collector
   * - ``clk_half``
     - divider flop, divide by 2
     - 2.222 ns
     - candidate port registers, AXI4-Lite slave and registers
   * - ``clk_qtr``
     - divider flop, divide by 4
     - 4.444 ns
     - decision output register
   * - ``scan_clk``
     - port, west edge
     - 10 ns
     - every flop, in ``shift`` only

The three functional clocks are one synchronous family. Every crossing between
them is a flop-to-flop path timed as one core period, the nearest pair of
edges, without synchronizers or multicycle exceptions. The core-side logic
knows the divider phase. It launches towards a ``clk_half`` register only on
the core edge that takes ``clk_half`` low, and towards a ``clk_qtr`` register
only on the core edge after which the count is 3, so the data is stable for at
least one core cycle before the divided edge and never changes on it (a hold
only lengthens that time). It samples a divided register only on a core edge
after the divided edge. Note that a launch on the divided edge itself would
pass in zero-delay simulation, where the divided clock rises after the core
flops have updated, and fail in silicon, where the divided flop takes the old
value.

Divider
~~~~~~~

The divider is a two-bit count ``div_count`` on ``clk_core`` with no reset.
After each core edge the divided clock flops take

* ``clk_half`` = NOT ``div_count[0]`` (high while the count is 0 or 2),
* ``clk_qtr`` = NOT ``div_count[1]`` (high while the count is 0 or 1),

so both divided clocks rise on the core edge at which the count wraps to 0.
The generated clocks are declared on a clock buffer after each divider flop.

``sync_pulse`` is one core cycle wide and is registered at the port
(``sync_q``). The pulse marks the expected phase: the count must wrap to 0 on
the core edge after the one that sampled the pulse, which is the edge at which
``sync_q`` is high. At that edge, with the current count ``c``:

* if ``c`` = 3 the divider is in phase and the pulse is ignored;
* if all three resets are asserted, as seen by their synchronizers in
  ``clk_core`` (about two core cycles after the pins), the count loads 0 at
  once, because a short divided cycle does no harm then;
* otherwise the divider holds its count (and so both divided clocks) for
  ``(c + 1) mod 4`` core cycles and then counts on. The wrap then falls 4 core
  cycles after the expected edge, in phase. A divided cycle is stretched,
  never shortened.

A pulse that arrives while a hold is running restarts the rule with the held
count. The chip sends its first pulse while all resets are asserted, which also
takes the count out of X in four-state simulation.

Example: the count is 1 when ``sync_q`` is high. The divider holds 1 for two
more edges, then counts 2, 3, 0; the wrap comes four edges after the expected
one.

Modes
~~~~~

In ``func``, ``test_mode`` and ``scan_en`` are 0. In ``shift`` both are 1: a
clock mux after the ``clk_core`` port and after each divider output selects
``scan_clk``, so every flop, clock gate and SRAM runs on ``scan_clk``. The
engine clock gates take ``test_mode`` on their test enable.

``test_mode`` is static: it changes only while every clock is stopped low, and
the block is reset after it returns to 0. With ``test_mode`` = 1 and
``scan_en`` = 0 (capture) the flops take their functional inputs on
``scan_clk``; the functional behaviour of that mode is not specified, since all
three domains then share one clock.

Resets
~~~~~~

Each functional domain has an asynchronous active-low reset (``rst_core_n``,
``rst_half_n``, ``rst_qtr_n``). Each is synchronized into its own domain by a
two-flop synchronizer (asserted at once, released after two edges of that
clock) and one plain register stage behind it. Functional flops use
synchronous resets from that stage, so every functional flop can become a scan
flop and sees the reset change only at an edge of its own clock. The
asynchronous assertion reaches only the synchronizers: the two flops of each,
the stage behind them, and the two-flop synchronizers through which the core
sees the other resets (``half_in_reset_core`` and ``qtr_in_reset_core``, fed
ahead of the stage because the divided clocks do not run before the first sync
pulse). A domain's logic is therefore held in reset from the second edge of its
clock that follows the assertion, and leaves it three edges after the release.
The engines register the top's core reset once more.

Ready outputs (``cand_ready``, ``axi_awready``, ``axi_wready``,
``axi_arready``) are ``clk_half`` flops. They fall at a ``clk_half`` edge, never
asynchronously, so the block and the manager always agree on whether a transfer
happened. A core reset is seen in ``clk_half`` through its own two-flop
synchronizer (``core_in_reset_half``).

.. list-table:: Outcome of a reset of one domain alone
   :header-rows: 1

   * - reset
     - outcome
   * - ``rst_core_n``
     - The picture in flight is abandoned. The engines, distributor, scheduler,
       arbiter and collector return to idle and STATUS.BUSY falls. From the
       first ``clk_half`` edge that sees ``core_in_reset_half``, ``cand_ready``
       and the AXI ready outputs are low, and the port registers and the
       receive queue are cleared. An AXI transfer accepted before that edge is
       completed with its response. AXI registers keep their values. Records
       already in the ``clk_qtr`` output register are still delivered.
   * - ``rst_half_n``
     - The port registers, AXI slave and AXI registers return
       to their reset values, and ``cand_ready`` and the AXI ready outputs are
       low. A transfer in progress on AXI is lost; the manager must be reset
       with this domain. The core domain sees the reset through a synchronizer
       (``half_in_reset_core``) and abandons the picture as for ``rst_core_n``.
   * - ``rst_qtr_n``
     - The output register is cleared, so the record in it (if any) is lost
       unless it is taken at the ``clk_qtr`` edge that clears the register,
       and ``dec_valid`` is low. A record taken at that edge has left the port
       and is counted in REC_COUNT. The collector loads no new record into its
       hand-off while ``clk_qtr`` is in reset (seen through
       ``qtr_in_reset_core``), and a record in the hand-off stays there until
       the output register reports that it loaded it, so no further record is
       lost or sent twice. The picture continues.

After ``rst_core_n`` or ``rst_half_n`` the sender must drop the rest of the old
picture. Candidates that arrive while no picture is active are accepted and
discarded, so a stale candidate never enters a new picture. The picture state
is judged once for each beat, on the core edge that copies it from the port
registers. A beat taken at or before the ``clk_half`` edge that takes the
CTRL.START write is discarded whole. A beat taken while the picture is active
belongs to it whole, so the picture does not end before both slots have been
passed on or dropped, and an abandoned picture discards the whole beat. New
candidates may be sent once the write response to CTRL.START has been received.

Data flow
---------

1. **Receive**. A beat of two candidates is registered at the port on
   ``clk_half``. On the next core edge it is copied into a three-beat receive
   queue on ``clk_core``. ``cand_ready`` is a ``clk_half`` flop loaded from the
   queue's room, which the core updates on its launch edge and which allows for
   the one beat that may still arrive. The queue never overflows and takes one
   beat per ``clk_half`` cycle.
2. **Distribute** (``clk_core``). Its
   two candidates go out on consecutive core cycles over one 128-bit bus
   broadcast to the four engines, with a valid bit for each engine. A slot whose
   ``present`` bit is 0 is skipped. Candidates with a field out of range are
   dropped and counted (see Malformed candidates). A credit counter per engine
   (four credits, one per FIFO entry) stops the distributor before an engine
   FIFO overflows, and then holds the whole stream.
3. **Engine FIFO**, four entries of 128 bits, written on the engine's
   free-running clock.
4. **Binarize** the candidate's own bins from the FIFO head: the
   context-coded bins that do not depend on the neighbours (at most 7), and
   its residual bits and own bypass bins as a base rate.
5. **Rate estimate**: ``LANES`` lanes, each pricing one of those bins per core
   cycle from the pricing copy of the header contexts.
6. **Neighbour stage**: a short queue holds priced candidates until their
   CU's neighbour values are loaded, then two stages resolve the predictors
   and the MPM match and add the bins that depend on the neighbours (split
   and skip flags, motion-difference flags, MPM flag) and their bypass bins.
   The neighbours of a CU are fetched once per CU, ahead of its candidates.
7. **Cost**: ``D + ((lambda * R) >> 9)``; the CU keeps its best candidate.
8. **Quad-tree settle** at a CU's last candidate; one record per CU.
9. **Collect** (``clk_core`` to ``clk_qtr``). A round-robin arbiter moves
   records from the four engines into a FIFO. An empty FIFO is bypassed. The
   output register on ``clk_qtr`` sits at the east port.

Picture geometry
----------------

Width ``W`` and height ``H`` are in pixels, multiples of 8, with
8 <= ``W`` <= 3,840 and 8 <= ``H`` <= 4,096. The picture has
``ctu_cols = ceil(W / 64)`` CTU columns and ``ctu_rows = ceil(H / 64)`` CTU
rows. Row ``r`` is coded by engine ``r mod 4``.

A CU is addressed by its depth ``d`` (0 for 64x64 to 3 for 8x8) and its
top-left position ``(x8, y8)`` in 8x8 units inside the CTU (0 to 7). Its size
is ``n = 8 >> d`` units. In picture coordinates its top-left unit is
``(8 * ctu_x + x8, 8 * ctu_y + y8)``. A CU is

* *inside* if its whole area lies in the picture,
* *crossing* if its top-left unit is in the picture but not its whole area,
* *outside* if its top-left unit is not in the picture.

Because ``W`` and ``H`` are multiples of 8, an 8x8 CU is never crossing.

CU order
~~~~~~~~

The 85 CUs of a CTU are numbered 0 to 84 in post-order: the four children of a
node in Z order (top-left, top-right, bottom-left, bottom-right), each with its
own subtree, and then the node itself. So CUs 0 to 3 are the 8x8s of the first
16x16, CU 4 is that 16x16, CU 20 is the first 32x32 and CU 84 is the 64x64.
Decisions follow this order.

Only inside CUs are sent, and each has at least one candidate, the last one
flagged. Crossing and outside CUs are never sent (so every CTU of the last 4K
row has missing CUs). A crossing CU is split by rule: it settles when its last
in-picture descendant settles, with the sum of its in-picture children's costs,
and sends its record then. Outside CUs have no record.

Candidates
----------

.. list-table:: Candidate layout (128 bits)
   :header-rows: 1

   * - bits
     - field
     - range and meaning
   * - 0
     - ``present``
     - 1 for a candidate, 0 for an empty slot
   * - 2:1
     - ``engine``
     - CTU row mod 4
   * - 9:3
     - ``cu``
     - CU index, 0 to 84
   * - 10
     - ``last``
     - last candidate of the CU
   * - 12:11
     - ``type``
     - 0 skip, 1 merge, 2 AMVP inter, 3 intra
   * - 15:13
     - ``merge_idx``
     - 0 to 4 (skip and merge)
   * - 21:16
     - ``intra_dir``
     - 0 to 34 (intra): 0 planar, 1 DC, 2 to 34 angular
   * - 23:22
     - ``ref_idx``
     - 0 to 3 (AMVP)
   * - 24
     - ``mvp_flag``
     - AMVP predictor index (AMVP)
   * - 40:25
     - ``mv_x``
     - signed, quarter pel (AMVP)
   * - 56:41
     - ``mv_y``
     - signed, quarter pel (AMVP)
   * - 84:57
     - ``dist``
     - distortion (SSE), unsigned
   * - 100:85
     - ``resid_bits``
     - residual bits, unsigned integer bits
   * - 127:101
     - reserved
     - zero

Fields that the type does not use are ignored and may hold any value; only
the reserved bits and the used fields are checked. A CU with ``type`` = skip
codes ``resid_bits`` as given (the sender sets 0 for a true skip).

Malformed candidates
~~~~~~~~~~~~~~~~~~~~

The distributor drops a present candidate whose ``cu`` is above 84, whose
reserved bits are not zero, whose ``merge_idx`` is above 4 for skip or merge,
or whose ``intra_dir`` is above 34 for intra. An engine drops a candidate whose
``cu`` is not the CU it expects: the open CU, or, with no CU open, the next
inside CU in post-order. An engine with no row left in the picture drops every
candidate. Each drop adds 1 to ERR_COUNT and sets STATUS.ERR. A dropped
candidate has no other effect, so a stream with a dropped last candidate waits
for a correct one.

Stream order
~~~~~~~~~~~~

Candidates of one engine arrive in CU order. The sender keeps wavefront order
in the stream: the first candidate of row ``r``, CTU ``c`` follows the last
candidate of row ``r - 1``, CTU ``c + 1`` (or of that row's last CTU, if
``c + 1`` is past it). Without this rule a full engine FIFO can hold back the
candidate that the engine of the row above needs, and nothing moves again.
Note that one engine waiting with a full FIFO stops all four.

Header binarization
-------------------

The engine uses HEVC P-slice syntax with 2Nx2N partitions only. The bins of a
candidate, in order, are listed below. ``ctx`` names the context (index in the
context set table), and bypass bins are only counted.

1. ``split_cu_flag`` = 0 if ``d`` < 3, ctx ``SPLIT + split_inc``.
2. ``cu_skip_flag`` = (type = skip), ctx ``SKIP + skip_inc``.
3. Skip: ``merge_idx`` as truncated unary with cMax 4. The first bin
   (``merge_idx`` > 0) has ctx ``MERGE_IDX``, the rest are bypass, so the
   bypass count is ``min(merge_idx, 3)``. Nothing follows.
4. ``pred_mode_flag`` = (type = intra), ctx ``PRED_MODE``.
5. ``part_mode`` first bin = 1, ctx ``PART_MODE``, for inter CUs always and for
   intra CUs only when ``d`` = 3.
6. Intra: ``prev_intra_luma_pred_flag`` = (``intra_dir`` is in the MPM list),
   ctx ``PREV_INTRA``. Bypass: 1 for MPM index 0, 2 for index 1 or 2, and 5 when
   not in the list. Then ``intra_chroma_pred_mode`` first bin = 0, ctx
   ``CHROMA``. Nothing follows.
7. Inter: ``merge_flag`` = (type = merge), ctx ``MERGE_FLAG``. Merge:
   ``merge_idx`` as in step 3, and nothing follows.
8. AMVP: ``ref_idx`` as truncated unary with cMax 3. Its first bin
   (``ref_idx`` > 0) has ctx ``REF0``, its second (present when ``ref_idx`` > 0,
   value ``ref_idx`` > 1) ctx ``REF1``, and its third (present when ``ref_idx``
   > 1, value ``ref_idx`` > 2) is bypass.
9. AMVP: with ``mvd = mv - mvp`` per component (17-bit signed),
   ``abs_mvd_greater0`` for x then y (value ``mvd`` != 0), ctx ``MVD_GR0``; then
   ``abs_mvd_greater1`` for x if x's greater0 is 1, then for y if y's greater0
   is 1 (value ``|mvd|`` > 1), ctx ``MVD_GR1``. Bypass per component with
   ``mvd`` != 0: 1 sign bin, plus, when ``|mvd|`` > 1, the first-order
   Exp-Golomb bins of ``v = |mvd| - 2``, which number ``2k + 2`` with
   ``k = floor(log2(floor(v / 2) + 1))``.
10. AMVP: ``mvp_flag``, ctx ``MVP``; then ``rqt_root_cbf`` =
    (``resid_bits`` > 0), ctx ``ROOT_CBF``.

A candidate has at most 13 context-coded bins and at most 63 bypass bins.

Context set
-----------

A context set is 256 states of 8 bits, 32 words of 64 bits. State ``i`` is in
word ``i / 8``, bits ``8 * (i mod 8) + 7`` down to ``8 * (i mod 8)``. A state
byte holds ``pStateIdx`` in bits 6:1 and ``valMps`` in bit 0; bit 7 is 0.
The header contexts are states 0 to 23, words 0 to 2.

.. list-table:: Header contexts
   :header-rows: 1

   * - index
     - name
     - initValue
   * - 0, 1, 2
     - ``SPLIT`` + 0, 1, 2
     - 107, 139, 126
   * - 3, 4, 5
     - ``SKIP`` + 0, 1, 2
     - 197, 185, 201
   * - 6
     - ``MERGE_FLAG``
     - 110
   * - 7
     - ``MERGE_IDX``
     - 122
   * - 8
     - ``PRED_MODE``
     - 149
   * - 9
     - ``PART_MODE``
     - 154
   * - 10
     - ``PREV_INTRA``
     - 154
   * - 11
     - ``CHROMA``
     - 152
   * - 12
     - ``ROOT_CBF``
     - 79
   * - 13, 14
     - ``REF0``, ``REF1``
     - 153, 153
   * - 15
     - ``MVP``
     - 168
   * - 16
     - ``MVD_GR0``
     - 140
   * - 17
     - ``MVD_GR1``
     - 198
   * - 18 to 255
     - unused by the engine
     - 154

Initialization for ``QP`` (the QP register, clipped to 51) follows HEVC:
``slope = initValue >> 4``, ``offset = initValue & 15``,
``m = 5 * slope - 45``, ``n = 8 * offset - 16``,
``pre = Clip3(1, 126, ((m * QP) >> 4) + n)`` (arithmetic shift),
``valMps = pre > 63``, ``pStateIdx = valMps ? pre - 64 : 63 - pre``.
initValue 154 gives ``pStateIdx`` 0 and ``valMps`` 1 (byte 0x01) at every QP.

Bin cost and rate
~~~~~~~~~~~~~~~~~

Rates are in 1/32 bit. A context-coded bin with value ``b`` in state
``(s, mps)`` costs ``MPS_COST[s]`` if ``b = mps``, else ``LPS_COST[s]``. The
tables are ``round(-32 log2(p))`` for the HEVC LPS probability
``p = 0.5 * a^s``, ``a = (0.01875 / 0.5)^(1/63)``, and for ``1 - p``:

``LPS_COST`` = 32, 34, 37, 39, 42, 44, 46, 49, 51, 54, 56, 58, 61, 63, 66, 68,
70, 73, 75, 78, 80, 83, 85, 87, 90, 92, 95, 97, 99, 102, 104, 107, 109, 111,
114, 116, 119, 121, 123, 126, 128, 131, 133, 135, 138, 140, 143, 145, 147,
150, 152, 155, 157, 160, 162, 164, 167, 169, 172, 174, 176, 179, 181, 184

``MPS_COST`` = 32, 30, 28, 26, 24, 22, 21, 20, 18, 17, 16, 15, 14, 14, 13, 12,
11, 11, 10, 9, 9, 8, 8, 8, 7, 7, 6, 6, 6, 5, 5, 5, 5, 4, 4, 4, 4, 3, 3, 3, 3,
3, 3, 3, 2, 2, 2, 2, 2, 2, 2, 2, 2, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1

The rate of a candidate is
``R = sum of context bin costs + 32 * bypass_count + 32 * resid_bits``
(22 bits), and its cost is ``J = dist + ((lambda * R) >> 9)`` with the 16-bit
LAMBDA register (lambda in 1/16). J fits in 30 bits.

State update
~~~~~~~~~~~~

A bin ``b`` applied to state ``(s, mps)`` gives ``(min(s + 1, 62), mps)`` when
``b = mps``. Otherwise it gives ``(TRANS_LPS[s], mps)``, with ``mps``
inverted first when ``s`` = 0. ``TRANS_LPS`` is the HEVC table: 0, 0, 1, 2, 2,
4, 4, 5, 6, 7, 8, 9, 9, 11, 11, 12, 13, 13, 15, 15, 16, 16, 18, 18, 19, 19, 21,
21, 22, 22, 23, 24, 24, 25, 26, 26, 27, 27, 28, 29, 29, 30, 30, 30, 31, 32, 32,
33, 33, 33, 34, 34, 35, 35, 35, 36, 36, 36, 37, 37, 37, 38, 38, 63.

Neighbours
----------

Each engine keeps a mode map of 8x8 units for the current and the previous
CTU, and the line buffer keeps the bottom units of the row above. A unit that
is read holds the mode of the CU covering it as decided so far.

.. list-table:: Unit layout (64 bits, mode map word and line-buffer half)
   :header-rows: 1

   * - bits
     - field
   * - 1:0
     - ``type`` of the deciding candidate
   * - 3:2
     - depth of the deciding CU
   * - 9:4
     - ``intra_dir`` (0 when not intra)
   * - 25:10
     - motion x (0 for intra)
   * - 41:26
     - motion y (0 for intra)
   * - 43:42
     - reference index (0 for intra)
   * - 45:44
     - ``skip_inc`` used when the CU was priced
   * - 48:46
     - ``merge_idx`` (0 when not skip or merge)
   * - 49
     - ``mvp_flag`` (0 when not AMVP)
   * - 50
     - ``rqt_root_cbf`` value (``resid_bits`` > 0)
   * - 54:51
     - greater0 x, greater0 y, greater1 x, greater1 y (bit 51 is greater0 x)
   * - 55
     - ``prev_intra_luma_pred_flag`` value
   * - 63:56
     - zero

The motion of a skip or merge candidate is that of its merge list entry; for
AMVP it is the candidate's ``mv`` and ``ref_idx``.

Units written as CUs settle
~~~~~~~~~~~~~~~~~~~~~~~~~~~

* An 8x8 CU writes its unit with its best candidate.
* A larger CU whose own best candidate wins writes it into its bottom row, its
  right column and its first unit, 16 units for a 64x64. Only those units are
  read later, because a neighbour always lies in the bottom row or right column
  of an earlier CU, the write-back reads the CTU's bottom row and the update
  walk reads the first unit of each final CU. The other units keep older
  modes.
* A CU that is split (by choice or by rule) writes nothing, so its units keep
  the modes of its children.

A unit of the current CTU is *decided* once the 8x8 CU at it has settled.

Neighbour units of a CU
~~~~~~~~~~~~~~~~~~~~~~~

For a CU at ``(x8, y8)`` with size ``n``, the neighbour units and their
availability, with every earlier CU in post-order settled, are:

* left ``L`` = ``(x8 - 1, y8)``: inside the CTU when ``x8`` > 0 (always
  decided); otherwise unit ``(7, y8)`` of the previous CTU of the row, available
  when ``ctu_x`` > 0.
* above ``A`` = ``(x8, y8 - 1)``: inside the CTU when ``y8`` > 0 (always
  decided); otherwise the line-buffer unit at picture column
  ``8 * ctu_x + x8``, available when ``ctu_y`` > 0.
* above-right ``AR`` = ``(x8 + n, y8 - 1)``: when ``y8`` > 0, available only if
  ``x8 + n`` < 8 and that unit is decided. When ``y8`` = 0, the line-buffer unit
  at picture column ``8 * ctu_x + x8 + n``, available when ``ctu_y`` > 0 and
  that column is inside the picture.

The engine reads a CU's neighbour units from the mode map once the inside
CU two before it has settled, while the CU just before it may still be in the
pipeline. Only that CU can still change a unit that is read, and only a unit
that lies inside it. Its neighbour values are loaded into the neighbour stage
once the CU before has settled, and a unit read from inside that CU is then
replaced by the CU's own unit if the CU won. If it was split, the map already
holds its children's units. For example, the left neighbour of the second 8x8
of a 16x16 is the first 8x8, which usually is still being costed when the
second one's neighbours are read.

A CU that wins writes its units into the mode map in the background (a
mode-map job), bottom row first, while the next CUs are fetched. The job
has two entries, each holding a unit, the CU's origin and its depth. A CU
that wins while a job is running waits in the second entry and starts its
own write once the first has finished. A fetch reads a unit from the waiting
entry if that covers it, else from the running job, else from the map, so
"decided so far" is exact. Only a winning CU that settles while both entries
are taken keeps its unit in the settle, and the next CU's neighbour values
are not loaded until an entry is free.

Derived values:

* ``split_inc`` = (L available and L.depth > d) + (A available and A.depth > d).
* ``skip_inc`` = (L available and L.type = skip) + (A available and A.type = skip).
* Merge list: the motion (x, y, ref) of each available inter neighbour (type
  not intra) in the order L, A, AR, then zero motion with reference 0 until
  there are five entries.
* AMVP list: the motion (x, y) of each available inter neighbour in the order
  L, A, AR, then zero until there are two entries. ``mvp = list[mvp_flag]``.
* MPM list, as HEVC: ``candA`` is L's ``intra_dir`` if L is available and
  intra, else 1 (DC). ``candB`` is A's ``intra_dir`` if A is available, intra
  and inside the current CTU (``y8`` > 0), else 1. If ``candA = candB``: for
  ``candA`` < 2 the list is 0, 1, 26; otherwise it is ``candA``,
  ``2 + ((candA + 29) mod 32)``, ``2 + ((candA - 2 + 1) mod 32)``. If they
  differ, the list is ``candA``, ``candB`` and then 0 if neither is 0, else 1 if
  neither is 1, else 26.

Quad-tree settle
----------------

Each CU keeps its best candidate: a candidate replaces the best when its ``J``
is strictly lower, so ties keep the earlier one. At the CU's last candidate:

* An 8x8 CU settles with ``cost`` = best ``J``.
* A larger inside CU compares its best ``J`` with
  ``split_cost = sat32(sum of its in-picture children's costs +
  ((lambda * SPLIT_RATE) >> 9))``, where ``SPLIT_RATE`` is the cost of a
  ``split_cu_flag`` bin of value 1 in context ``SPLIT + split_inc`` (its own
  ``split_inc``), priced from the same pricing set as the CTU's candidates. It is split when ``split_cost`` < best ``J``, and its cost is
  the smaller of the two.
* A crossing CU settles when its last in-picture child settles, is split by
  rule, and its cost is ``sat32(sum of its in-picture children's costs)``.

``sat32`` saturates at 0xFFFFFFFF. A ``J`` is below 2^30 (at most about 537.5
million), so the split cost of
an inside CU never saturates, but the sum of a crossing CU can (a 56 x 56
corner holds up to 19 inside CUs). The CTU settles with its 64x64 CU.

Decision records
----------------

.. list-table:: Record layout (128 bits)
   :header-rows: 1

   * - bits
     - field
   * - 6:0
     - ``cu``
   * - 8:7
     - ``engine``
   * - 14:9
     - ``ctu_x``
   * - 21:15
     - ``ctu_y``
   * - 22
     - split (by choice or by rule)
   * - 23
     - split by rule (crossing CU)
   * - 25:24
     - ``type`` of the best own candidate
   * - 28:26
     - ``merge_idx``
   * - 34:29
     - ``intra_dir``
   * - 36:35
     - reference index (the motion's, as stored in the unit)
   * - 37
     - ``mvp_flag``
   * - 53:38
     - motion x (as stored in the unit)
   * - 69:54
     - motion y
   * - 101:70
     - settled ``cost``
   * - 123:102
     - ``R`` of the best own candidate
   * - 127:124
     - zero

Fields of the best candidate are zero for a crossing CU, and are given as for
the unit (zero where the type does not use them) otherwise.

Records of one engine leave in its CU order. The order between engines is free.

Contexts across CTUs and rows
-----------------------------

Each engine's two-port context SRAM (64 words) holds two context sets: the
*working* half of the current row and the *staging* half of the next row.

* **Pricing.** The rate lanes and the neighbour stage read a register copy of
  words 0 to 2 (the pricing set). Pricing of CTU ``c`` uses the working set
  after the update walks of CTUs 0 to ``c - 2`` of the row; CTUs 0 and 1 use
  the row's start state.
* **Copy and walk order.** Once every candidate of CTU ``c`` has left the
  neighbour stage, the engine asks for the copy for CTU ``c + 1``: it waits
  until the walk of CTU ``c - 1`` has finished and copies words 0 to 2 into
  the pricing set. CTU ``c + 1`` takes candidates from then on, while the
  last CUs of CTU ``c`` settle. Once CTU ``c`` has settled, the engine starts
  its walk, after that copy, and writes its bottom units back to the line
  buffer. The copy therefore never mixes two states, whatever the stalls. A
  snapshot write gives way to the copy, and in the last row of the picture
  also to the walk (see Snapshots).
* **Update walk.** The walk visits the final quad tree of the CTU in coding
  order (pre-order, children in Z order). An outside node is skipped. A
  crossing node applies no bin and visits its children. An inside node of depth
  below 3 applies ``split_cu_flag`` with its saved ``split_inc``, then visits
  its children if split. A leaf applies the context-coded bins of its best
  candidate after the split flag, rebuilt from its unit (``skip_inc``, greater
  flags, MPM flag, cbf, indices), in binarization order. The bins are
  applied by read-modify-writes of their context word, one a core cycle,
  with a bypass when the next one hits the same word. A leaf's next bin goes
  in the same cycle when it lies in the same word and updates a different
  state, so an AMVP leaf with the most bins takes 8 cycles for its 12 bins
  and a skip leaf one. The x and y greater flags share a state and take a
  cycle each. The walk uses only values saved when the CU was decided,
  because the neighbours' units may since have been overwritten.
* **Walk timing.** A finder runs ahead of the bins. It looks up the next
  final CU and reads its unit from the mode map, and a found CU waits in a
  ready entry while the finder goes on to the one after, so the finder stays
  up to two CUs ahead of the bins being applied. It steps over an outside
  node in one core cycle. From a node whose top-left unit is in the picture
  it goes at once to the shallowest inside node at that corner, at most an
  8x8, and it reads that node's unit in its first cycle there, so a crossing
  node costs no cycle of its own. Once begun, the walk therefore applies
  bins in every cycle unless the mode map is busy or a run of short leaves
  outpaces the finder, which needs at least three cycles for each CU that
  it reads.
* **Mode-map order.** The map serves, in this order, a CU's neighbour
  fetch, the walk's reads, the mode-map jobs and the line-buffer
  write-back's reads, so a job pauses for each walk read. The walk may read
  in the last cycle of a fetch, in which the fetch reads nothing, and while
  the write-back passes a unit it has read to the shared memory. It may not
  read during the write-back of a row's last CTU, and it waits while a job
  into the half of the CTU being walked is still running. For example, the
  walk of CTU ``c`` reads from CTU ``c``'s half while the CUs of CTU
  ``c + 1`` write theirs into the other half.
* **Commands.** The context unit takes the next command in the last cycle
  of a walk that has no snapshot to follow, and in the last cycle of a copy
  that has no walk or snapshot to follow, so the next command does not lose
  a cycle in idle.
* **Last CTU of a row.** Its walk is skipped unless it is CTU 1, since no CTU
  prices after it.
* **Snapshots.** After the walk of CTU 1 of row ``r``, the working set (32 words)
  is written to slot ``r mod 8`` of the snapshot SRAM. The engine of row
  ``r + 1`` loads that slot into its staging half. Row 0, and every row of a
  picture one CTU wide, starts from the initialization for QP instead.
  The write is eight bursts of four words, one word per core cycle, about 40
  core cycles in all. Between bursts the engine's line-buffer prefetch and
  write-back take the shared-memory port first, and a waiting copy goes
  ahead of any burst, because a copy only reads words 0 to 2. The snapshot
  also holds its next burst while the engine waits for a CTU's last
  candidates to leave the neighbour stage before asking for the copy
  (``copy_near``), so that the copy does not find a burst just begun. In
  the last row of the picture no row loads the snapshot, so from the second
  burst on a waiting walk of a later CTU goes first too, and the snapshot
  also holds while the CU walk steps over CUs that take no candidates,
  because the copy can follow the last of them by one cycle. The first burst
  holds words 0 to 3 and a walk changes only the header contexts (words 0
  to 2), so the slot receives the same set either way. The write resumes after the
  command. The row, and so the picture, ends only once the snapshot has been
  written.
* **Row start.** The staging half becomes the working half only after the
  previous row's walks and snapshot write have finished and the staging half
  is loaded.

Scheduler
---------

Engine ``e`` may start CTU ``c`` of row ``r`` only when the engine of row
``r - 1`` has settled and written back CTU ``c + 1`` (or the last CTU of its
row, when ``c + 1`` is past it), and, for ``c`` = 0, the snapshot it needs is in
its staging half. Rows go to engines 0, 1, 2, 3 in turn.

An engine waiting on a dependency, an empty FIFO or a full collector is clock
gated, but only with no CU open or settling and its update walk, mode-map
writes, line-buffer prefetch and write-back, snapshot write and staging load
idle. Its FIFO write side and its ports stay on the free-running clock. A gated
engine is woken when its wait ends and takes two core cycles to resume. Its
wait on the scheduler ends when it may start its next CTU, or at a row start
when the snapshot it needs has been written, even if its FIFO is empty. It then
loads the row's context set, reads the units above the CTU and fetches the
first CU's neighbours before the first candidate arrives.

The picture ends (STATUS.BUSY falls, STATUS.DONE rises) when every row has
settled, every beat of the picture has left the receive queue, every engine
FIFO is empty and every record has left the output register. A candidate that
arrives for an engine with no row left is therefore dropped and counted while
the picture is still busy.

Shared memories
---------------

Each engine has one 64-bit port to the top's round-robin arbiter. The line
buffer (256 x 128) holds two units per entry, 480 units for 3,840 pixels in 240
entries: picture column ``u`` is entry ``u / 2``, half ``u mod 2`` (bits 63:0
for even). An engine reads the 9 units above its CTU (columns ``8 * ctu_x`` to
``8 * ctu_x + 8``, the last only when inside the picture) before the CTU's
first fetch and writes its 8 bottom units, as pairs, after the CTU settles. The
snapshot SRAM (64 x 256) holds eight slots of 8 words; context word ``w`` of a
slot is in bits ``64 * (w mod 4) + 63`` down to ``64 * (w mod 4)`` of snapshot
word ``8 * slot + w / 4``.

Implementation targets
----------------------

The block is a rectangle 1.2 times wider than tall at 54% utilization of its
core, counted flat (the top's cells, four times the engine's cells and all ten
SRAMs), with signals on M1 to M7. At most 28% of all standard cells are SLVT.
Insertion delay from the ``clk_core`` port is at most 350 ps on ``clk_core``
and 420 ps on the divided clocks, and skew at most 80 ps within each domain and
across every crossing, at SS and FF. Static IR drop is at most 3% per rail,
1.5% inside the engine and 1.5% at the top, with 1.0 mW for each 64x64 or
128x64 SRAM, 2.5 mW for the 256x128 and 2.0 mW for the 64x256.

Every functional flop is a scan flop on a chain, except the reset
synchronizers and the divider flops, and no chain ends on a synchronizer's
first stage. The top has four chains of at most 700 flops. Each engine has the
four chains that the interface fixes, balanced to within one flop, so its
3,689 flops make chains of 923 or 922 (3,802 flops and chains of 951 or 950
in the speed grade, ``make engine-synth`` at ``e27a5b9``).

The outline goal is a die of at most 41,790 um2: 54% utilization of the
design's flat cell and SRAM area on the routed databases of ``69d5f2c``
(22,470.6 um2), with the core margin of the floorplan. The largest outline
of whole rows and sites at 1.2:1 within that goal is 691 rows tall, so the
die is 223.884 x 186.57 um (41,770 um2). Its core is inset by two sites and
one row, 223.668 x 186.03 um (41,609 um2).

The four engine strips are stacked two from the south edge and two from the
north, with a channel between engines 1 and 2 for every west-to-east net.
The engines' pins must sit on the top's tracks, so each strip starts on a
multiple of 0.192 um, and strips of 164 rows (44.28 um) leave a channel of
8.52 um with 23 placement rows across the engines. Across the core, from
west to east, are:

* the west strip (20 um), with the clock port, divider, receive, AXI, reset,
  distributor and scheduler logic and all west pins, the candidate pins in
  the middle next to the divider. The flow asks for 20.1 um, and the
  engines' x, rounded to a site, leaves 20.088 um;
* the engines (149.58 um, a core of 2770 sites by 162 rows);
* the east strip (54.0 um), which begins with a gap of 10 um for the
  shared-memory arbiter. Behind the gap the line-buffer SRAM
  (16.72 x 84.0 um) sits on the north edge and the snapshot SRAM
  (33.25 x 46.8 um) on the south edge, both with their pins facing west,
  and the snapshot SRAM's east side is 10.75 um from the core edge. Between
  the SRAMs and the east edge lie the collector and the ``clk_qtr`` output
  register, with the decision pins in the middle of the edge.

So the core's 223.668 um are 20.088 + 149.58 + 54.0 um. The engine strip is
sized for the four-lane engine, the larger of the two, to place under the
floorplan's limit of 72%, and the die's growth beyond the engines goes into
their strips, so that the channel and the east strip stay near the plan.
Placed in the strip (``make signoff`` and ``make
signoff-lanes4`` at ``a3780fb``, floorplan check on the placed engine), it
fills the strip's core of 6,533 um2 to 62.7% at 2 lanes and 64.7% at 4,
inside the floorplan's 60% to 72%.

Flattened, the layout of ``a3780fb`` fills the top's core to 51.3% after
placement and 54.4% at the end (52.5% and 55.7% at four lanes), which the
project's level check holds to 50% to 58% around the target of 54%.

Sizing
------

``LANES`` sets the engine's size. At the first synthesis every value from 2 to
6 gave far more than the planned 50,000 cells in all, and 2 came nearest, so
the engine's default is 2. The counts and the choice are in the run records.
The released block (``carpo_md``) is built at 2 lanes and its speed grade
(``carpo_md_lanes4``) at 4, from the same RTL with the define
``CARPO_LANES``.

Latency and throughput
----------------------

Latency is counted in core cycles from the ``clk_half`` edge that accepts the
beat holding a CU's last candidate to the ``clk_qtr`` edge that raises
``dec_valid`` with its record. Without contention (one engine active,
``dec_ready`` high, its candidates offered at no more than its rated input of
one per ``ceil(16 / LANES)`` core cycles) the bound is 32 core cycles. Some
inputs need more time for their records or their update walks than their
candidates give, and no engine can hold the bound for them (below). Of the
others, CUs of one candidate of the ordinary mix at exactly the rated input
still miss it in a long row one unit high at 2 lanes and in full CTUs at
4 lanes, CUs of most-bins candidates miss it in 256 x 8 where their update
walk needs exactly the time they give, and CUs of two most-bins candidates
miss it in 64 x 64 at 6 lanes. These misses are open items of the design.

.. list-table:: Latency budget of a most-bins candidate, core cycles
   :header-rows: 1

   * - step
     - 2 lanes
     - 4 lanes
   * - crossing into ``clk_core``
     - 1
     - 1
   * - distribute (first or second slot)
     - 1 or 2
     - 1 or 2
   * - engine input, FIFO and intake
     - 3
     - 3
   * - rate lanes (7 own bins)
     - 4
     - 2
   * - lane sum into the neighbour stage's queue
     - 1
     - 1
   * - neighbour stage
     - 2
     - 2
   * - cost
     - 2
     - 2
   * - settle and record
     - 1
     - 1
   * - collect (empty FIFO bypassed)
     - 1
     - 1
   * - wait for the ``clk_qtr`` edge
     - up to 4
     - up to 4
   * - behind the previous candidate in the lanes
     - up to 3
     - up to 1
   * - total
     - 24
     - 20

The wait for ``clk_qtr`` can reach 4 cycles because the collector changes its
hand-off register only on the core edge just before a ``clk_qtr`` edge, and
the output register takes the record one cycle later, at that ``clk_qtr``
edge. A record that settles on a hand-off edge is taken at the next one, four
cycles later.

A CU's candidates do not wait for the CU before to settle before they are
priced. The engine control moves on to a CU as soon as the CU before has
taken its last candidate, and the CU's candidates go through the rate lanes
from then on. Only the neighbour stage waits: a CU's neighbour values are
loaded when the CU before has settled (see Neighbour units of a CU), so from
one CU's settle to the next CU's settle there are 6 core cycles (load, two
neighbour stages, two cost stages, settle), and one more for each further
candidate. At the rated input a CU of one candidate gets 8 core cycles at
2 lanes, and a CU of two gets 8 at 4 lanes, so the engine keeps up. A last
candidate also waits in the queue until the record before has left the
engine, which takes one cycle without contention. Crossing CUs and the end
of a CTU are queued in CU order behind the CU before and settle as soon as
it has, so the engine control does not wait for them. At the end of a CTU
the next CTU's copy waits only for the CTU's last candidates to leave the
neighbour stage and for the walk of the CTU before, and the CTU's walk and
write-back start once it has settled, while the next CTU is priced. A
candidate occupies the rate lanes for ``ceil(bins / LANES)`` core cycles, at
least one, where ``bins`` counts its own context-coded bins: at most 7, for
an AMVP candidate with a reference index above 0.

Some inputs need more time for their records or their update walks than
their candidates give, so no engine can hold the bound for them. The
decision port carries one record per ``clk_qtr`` cycle, and every CU at
least partly inside the picture has one, candidates or not. The update walk
of a CTU applies every context-coded bin of its final CUs, up to two a core
cycle, starts once the CTU has settled, and must end before the CTU after
the next one is priced (see Contexts across CTUs and rows). In a picture one
unit high each CTU has 8 inside 8x8 CUs, whose walk applies up to 96 bins in
64 core cycles (12 bins in 8 cycles for an AMVP candidate with the most
bins), and 15 records (the 8 CUs and their 7 crossing parents), 60 core
cycles of the port. An input that needs exactly the time its candidates
give is within the rates. So the bench does not judge:

* at 4 lanes one, or one or two, candidates per CU in a picture one unit
  high (256 x 8 and 3840 x 8), 32 to 48 core cycles a CTU against 60 of
  records;
* at 6 lanes also two most-bins candidates per CU in 256 x 8 (48 core
  cycles a CTU against 64 of walk), one most-bins candidate per CU there
  spaced one to four rated times apart (60 on average), and one candidate
  per CU in a 64 x 64 or 256 x 64 picture at the rated input, whose 85
  records a CTU need 340 core cycles against the input's 255.

The bench reports each of them and prints the worst of them as a figure of
its own. Italics mark them below.

Four causes of misses remain:

* In a long row one unit high with one candidate of the ordinary mix per CU,
  the engine needs about 65 core cycles for a CTU once its candidates queue,
  against the 64 that the input gives at 2 lanes. After each CU whose
  neighbour lies in the CU before, the intake waits 3 or 4 cycles for room
  in the neighbour stage's queue, the CU walk steps over the CTU's 21
  crossing and outside CUs one a cycle, and the change of CTU costs about 6
  cycles. Every CTU therefore starts a little later than the one before and
  the latency grows along the row (64 core cycles in 3840 x 8). The update
  walk, at up to two bins a cycle, mostly ends before the next CTU's copy is
  asked for. A 256 x 8 picture of four CTUs ends before the latency passes
  the bound on most draws (28 on the committed one).
* Where a CTU's candidates give its update walk exactly the time that the
  walk needs, as with most-bins candidates in 256 x 8 (one per CU at 2
  lanes, two at 4 and four at 6, 64 core cycles of walk a CTU), the walk
  starts only once the CTU has settled. It then ends after the next CTU has
  been priced, and the copy of the CTU after that waits for it (48, 50 and
  40 core cycles).
* At 4 lanes, with one candidate per CU at exactly the rated input, each CU
  gets 4 core cycles, while the loop from one settle to the next takes 6
  wherever a CU's neighbour lies in the CU before. The queue grows until
  ``cand_ready`` holds the sender (74 core cycles in 64 x 64). In 256 x 64 a
  winning 64x64 CU's write of 16 units adds to it (70). The port needs
  exactly the input's 340 core cycles for a CTU's 85 records here, so even a
  shorter loop would leave no cycle to spare.
* At 6 lanes a CU of two most-bins candidates gets 6 core cycles at the rated
  input, against the loop of 6 and one more cycle for its second candidate
  (42 core cycles in 64 x 64).

The first cause lies in the CU walk and the neighbour stage. Stepping from
an outside bottom-left subtree straight to its parent would save 7 of the
21 steps and bring 3840 x 8 to about 58, still over the bound, so the wait
for the neighbour stage's queue or the change of CTU must shrink too. A walk
that starts during the CTU's last settle, or a shadow copy of the pricing
set, would remove the second. Loading the next CU's neighbour values from
the settle's compare and leaving only an adder after the neighbour stage
shortens the loop of the third cause, which also sets the queue waits of
the first. Built on a working copy, that loop held 18 and 26 core cycles in
64 x 64 and 256 x 64 at 4 lanes, but it also needed a faster CU walk, a
third mode-map job entry and an earlier copy, missed setup by 151 ps at
placement and filled the engine strip to 78% (run record "Four-cycle settle
loop tried"). None of these repairs is in the design.

The bench's latency run plays 35 inputs, each on one engine with
``dec_ready`` high (see the testbench notes). ``make check-lanes`` plays it at
2, 4 and 6 lanes, and ``make check-latency-rated`` plays it again with the
first picture at exactly the rated input too (a beat of two candidates every
``2 * ceil(16 / LANES)`` core cycles). A CU offered "after its predecessor"
below gets its candidates only once the record of the CU before it has been
taken. Bold figures miss the bound. The figures are from ``make check-lanes``
on the RTL of ``e27a5b9``, and the row at exactly the rated input from
the same run with ``+rated`` at the rated spacing, as ``make
check-latency-rated`` plays it.

.. list-table:: Worst latency in core cycles
   :header-rows: 1

   * - picture and input
     - 2 lanes
     - 4 lanes
     - 6 lanes
   * - 128 x 64, 8 candidates per CU of the ordinary mix, after its
       predecessor
     - 22
     - 18
     - 18
   * - the same at exactly the rated input
     - 22
     - 18
     - 20
   * - 64 x 64, 32 candidates per CU, each at 13 context-coded bins (12 in an
       8x8), at exactly the rated input
     - 24
     - 20
     - 18
   * - 64 x 64, one candidate per CU, at exactly the rated input
     - 26
     - **74**
     - *74*
   * - 64 x 64, one candidate per CU, each one to four rated times after the
       one before
     - 18
     - 22
     - 26
   * - 64 x 64, two to four candidates per CU, spaced the same way
     - 20
     - 16
     - 18
   * - 64 x 64, two to four candidates per CU, one CU in three of most-bins
       candidates, in beats spaced one to four rated times apart
     - 22
     - 18
     - 20
   * - 256 x 64, one or two candidates per CU, after its predecessor
     - 22
     - 18
     - 18
   * - 256 x 8, 256 x 32 and 256 x 40, the same
     - 22
     - 18
     - 18
   * - 144 x 64 and 280 x 64 (the last CTU crosses the right edge), the same
     - 22
     - 18
     - 18
   * - 256 x 128, row 0 at the rated input with 8 candidates per CU, row 1 on
       engine 1 alone once row 0 has ended, after its predecessor
     - 24
     - 20
     - 18
   * - 256 x 8, one candidate per CU of the ordinary mix, at exactly the
       rated input
     - 28
     - *68*
     - *68*
   * - 256 x 8, one or two candidates per CU of the ordinary mix, the same
     - 28
     - *64*
     - *66*
   * - 256 x 64, one candidate per CU of the ordinary mix, the same
     - 30
     - **70**
     - *70*
   * - 3840 x 8, one candidate per CU of the ordinary mix, the same
     - **64**
     - *70*
     - *70*

The other 18 inputs hold CUs of a fixed number of candidates, every one an
AMVP candidate with the most context-coded bins (13, 12 in an 8x8), in beats
of two and a last beat of one when the number is odd. At exactly the rated
input a beat of two follows the beat before it by ``2 * ceil(16 / LANES)``
core cycles and a beat of one by ``ceil(16 / LANES)``. Spaced, each beat
follows by one to four times that, at random.

.. list-table:: Worst latency in core cycles of most-bins CUs at exactly the rated input, 64 x 64 / 256 x 8
   :header-rows: 1

   * - candidates per CU
     - 2 lanes
     - 4 lanes
     - 6 lanes
   * - 1 (256 x 8 only)
     - **48**
     - *78*
     - *78*
   * - 2
     - 22 / 28
     - 18 / **50**
     - **42** / *62*
   * - 3
     - 18 / 20
     - 18 / 24
     - 18 / 30
   * - 4
     - 22 / 24
     - 18 / 24
     - 20 / **40**
   * - 6
     - 22 / 24
     - 18 / 20
     - 20 / 28
   * - 8
     - 22 / 24
     - 18 / 20
     - 20 / 26
   * - 12
     - 22 / 24
     - 18 / 20
     - 20 / 22
   * - 16
     - 22 / 24
     - 18 / 20
     - 20 / 18

.. list-table:: Worst latency in core cycles of most-bins CUs spaced one to four rated times apart
   :header-rows: 1

   * - picture and candidates per CU
     - 2 lanes
     - 4 lanes
     - 6 lanes
   * - 256 x 8, one
     - 26
     - 30
     - *58*
   * - 256 x 8, two in one beat
     - 28
     - 28
     - 32
   * - 64 x 64, two to four, in pairs
     - 22
     - 18
     - 20

So at 2 lanes two judged inputs of 35 miss the bound: one candidate per CU
of the ordinary mix in the 60 CTUs of a 3840 x 8 row (64 core cycles) and
one most-bins candidate per CU in 256 x 8 (48). At 4 lanes CUs of one
candidate miss it in full CTUs (74 in 64 x 64, 70 in 256 x 64), and two
most-bins candidates per CU in 256 x 8 read 50, 3 of 31 judged inputs. At
6 lanes CUs of two most-bins candidates in 64 x 64 (42) and of four in
256 x 8 (40) miss it, 2 of 27. The worst judged figures are 64, 74 and 42
core cycles at 2, 4 and 6 lanes (``FIGURE cu_latency_cycles``), and the
worst of the inputs beyond the rates 78 at 4 and 6 lanes, with one
most-bins candidate per CU in 256 x 8 (``FIGURE
cu_latency_beyond_rates_cycles``). The released block is built at 2 lanes
and its speed grade at 4 (see Sizing).

These figures come from one draw of each input. Over 16 other draws of the
inputs of the ordinary mix and of the spaced inputs (the case generator with
other seeds), records matched the model in every run, and three more
classes miss the bound on some draws: one candidate per CU of the ordinary
mix in 256 x 8 at 2 lanes (up to 40), one most-bins candidate per CU spaced
one to four rated times apart in 256 x 8 at 4 lanes (up to 50), and two in
one beat spaced the same way at 6 lanes (up to 38). One or two most-bins
candidates per CU at random, packed two to a beat every 16 core cycles in
320 x 8, read 30 to 34 at 2 and 4 lanes over six seeds, so such CUs miss
it too. The 3840 x 8 row reads 62 to 64 over the 16 draws at 2 lanes, and
64 x 64 up to 76 at 4 lanes.

Throughput: with one candidate per ``ceil(16 / LANES)`` core cycles per engine
(4 at 4 lanes), a CTU of 85 CUs with 32 candidates takes 10,880 core cycles.
4K is 60 x 34 CTUs. Engine 1 codes 9 rows (540 CTUs) and starts two CTU times
late, so a picture takes 542 CTU times. 4K120 leaves 7.5 million core cycles
per picture, 13,838 per CTU time, and the goal is 13,600 core cycles per CTU
per engine (10,880 plus 25%) in the sustained workload. A CU waits for its
predecessor's settle only in the neighbour stage, while its candidates are
priced, so the wait costs nothing once the CU's candidates need more lane
time than the 6 core cycles of the loop.

Throughput measurement
~~~~~~~~~~~~~~~~~~~~~~

The testbench measures throughput on two pictures of 1,024 x 512 pixels
(16 x 8 CTUs) with 32 candidates per CU. The sustained workload mixes the four
candidate types as the reference model's case generator does (6.46
context-coded bins per candidate on average), and the most-bins picture makes
every candidate AMVP with 13 context-coded bins, 12 in an 8x8. For each CTU of
rows 4 to 7 and CTUs 2 to 15 the bench takes the gap between the CU 84 records
of that CTU and the one before it, and prints the mean of these 56 gaps as
``FIGURE ctu_cycles`` (workload) and ``FIGURE maxbins_ctu_cycles``
(most bins).

The picture must make the shared stream the limit, as a 4K row does. The stream
carries one candidate per core cycle, so with four rows in flight each engine
gets one candidate per 4 core cycles, the rated input of a 4-lane engine.
With three rows in flight it gets one per 3 and the stream never limits, as
in a picture less than 8 CTUs wide.

We count time in CTU times and let every CTU take one. Row ``r`` below 4 starts
at ``2r`` and ends at ``2r + 16``. Row ``r + 4`` needs its engine, free at
``2r + 16``, and CTU 1 of row ``r + 3``, done at ``2r + 8``, so the engines set
its start, and rows 4 to 7 run from 16, 18, 20 and 22 to 32, 34, 36 and 38.
All four engines are busy from 6 to 32. In a picture less than 8 CTUs wide the
wavefront sets every start instead (row ``r`` at ``2r``), and since a row lasts
``W`` CTU times, only ``W / 2`` rows are in flight. The window of row ``r``
runs from its CTU 2 to its end, and the last gaps of rows 5 to 7 fall after 32,
when rows 4 to 6 finish one after another:

.. list-table:: Gaps of the window by rows in flight
   :header-rows: 1

   * - row
     - window (CTU times)
     - four
     - three
     - two
     - one
   * - 4
     - 18 to 32
     - 14
     - 0
     - 0
     - 0
   * - 5
     - 20 to 34
     - 12
     - 2
     - 0
     - 0
   * - 6
     - 22 to 36
     - 10
     - 2
     - 2
     - 0
   * - 7
     - 24 to 38
     - 8
     - 2
     - 2
     - 2

So 44 of the 56 gaps are measured with all four engines in flight. The other
12 are shorter, since the stream no longer limits them, and they pull the mean
down. A wider picture only dilutes them, because the 12 remain, and it costs
simulation time. At 16 x 8 CTUs all runs of the bench together take about 15
seconds of simulation, within the 40 that sign-off allows.

.. list-table:: Throughput on the RTL of ``e27a5b9``, core cycles per CTU per engine (bench runs ``workload`` and ``maxbins``)
   :header-rows: 1

   * - part
     - ``ctu_cycles``
     - workload, four rows in flight (44 gaps)
     - ``maxbins_ctu_cycles``
     - most bins, four rows in flight (44 gaps)
   * - ``carpo_md`` (2 lanes)
     - 10,369
     - 10,978
     - 11,059
     - 11,069
   * - ``carpo_md_lanes4`` (4 lanes)
     - 10,094
     - 10,976
     - 10,121
     - 10,975

The means over the 44 gaps come from the records that the bench prints with
``+trace``. With four rows in flight both pictures are held by the stream at
both widths, at 10,880 plus about 100 cycles of stalls, and the most-bins
picture at 2 lanes also by its lanes, since a most-bins candidate has 7 own
bins, 4 core cycles at 2 lanes. Both widths stay within 13,600, the 4K120
goal, for both pictures.
