Design review
=============

The plan was reviewed against the requirements before design work, by working
concrete cases through it. Each finding below comes with its failing case. The
plan and the specification were corrected for each, and the last column names
the test or run that covers it. DR10 to DR15 came from a second reading of the
plan, and DR16 from a change of the architecture during the work (the receive
queue moved into ``clk_core``), which was reviewed the same way. SG1 to SG4
concern the four-lane speed grade (``md_engine_lanes4`` and
``carpo_md_lanes4``), added after release 1.1. NS1 to NS5, in a table of
their own, concern the engine's neighbour stage, and WS1 to WS4 the faster
update walk.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 28 18

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - DR1
     - A 4K picture's last CTU row is 48 pixels tall, so its 64x64 and lower
       32x32 CUs cross the edge and are never sent. The 64x64 never settles,
       no CTU-settled event fires and the next row waits forever. A picture
       one CTU wide has no CTU 1, so no snapshot is written and row 1 never
       starts.
     - high
     - A crossing CU is split by rule and settles with its last in-picture
       child, at the sum of its children's costs, and sends its record then.
       Rows of a one-CTU-wide picture start from the QP initialization.
     - bench runs ``edge`` (200 x 136) and ``narrow`` (64 x 200), every record
       compared with the model
   * - DR2
     - Engine 0 settles CTU 1 and walks up to 789 bins (64 leaves of 12 bins
       and 21 split flags) before its snapshot.
       Engine 1's FIFO fills and blocks the shared stream, engine 0's FIFO
       empties, the scheduler gates engine 0, the walk stops and the snapshot
       is never written.
     - high
     - An engine is gated only with no CU open and its walk, write-back,
       snapshot write and staging load idle. The interface states that one
       full FIFO stops all four engines.
     - bench run ``deep`` (every final CU an 8x8, longest walks, wavefront
       interleaving) under the watchdog
   * - DR3
     - The walk of a row's last CTU runs while the engine already prices the
       next row from its staging half, so up to 789 bins of row r land in the set that
       row r + 4 inherited, and rates of rows 4 and 8 differ from the model.
     - high
     - The last CTU's walk is skipped unless it is CTU 1, and the staging half
       becomes the working half only after every walk has finished.
     - bench run ``workload`` (eight rows, two rounds of the engines), every
       record compared with the model
   * - DR4
     - After ``rst_core_n`` alone, beats left in the receive and skid
       registers reach engines with no picture. After ``rst_half_n`` alone, an
       engine keeps a CU open while its candidates are dropped. After
       ``rst_qtr_n`` alone, the collector hands records to a register held in
       reset.
     - high
     - A reset of ``clk_core`` or ``clk_half`` abandons the picture and clears
       the candidate path and every engine. The collector holds its hand-off
       while ``clk_qtr`` is in reset. The specification states each outcome.
     - bench runs ``reset_core``, ``reset_half`` and ``reset_qtr``, with a
       transfer on every port in the first cycle after the reset
   * - DR5
     - With ``dec_ready`` registered, record A is taken at edge N, the output
       register can move only at N + 1, and A is taken again. ``axi_bready`` and
       ``axi_rready`` repeat responses the same way.
     - high
     - The three ready inputs drive the load enable of their output register
       directly. Every other port is registered.
     - bench run ``backpressure`` (random ``dec_ready``, ``axi_bready``,
       ``axi_rready``), every record and response counted once
   * - DR6
     - The divider count has no reset and realignment only holds it, so in
       four-state simulation it stays X and no divided clock ever toggles.
     - high
     - A sync pulse while all three resets are asserted loads the count.
     - the four-state Icarus run, and bench run ``sync``
   * - DR7
     - At 2 lanes the rate stage grows by 4 cycles and the wait behind the
       previous candidate by 4, so a decision takes 35 to 36 core cycles
       against 32.
     - medium
     - The record is built in the settle cycle, an empty collector FIFO is
       bypassed and no engine is gated with a CU open. With the neighbour
       stage the budget is 24 core cycles at 2 lanes and 20 at 4 (NS4).
     - bench run ``latency``; the project's latency script at 2, 4 and 6 lanes
   * - DR8
     - The engines fill the core height and the strips the width, so nothing
       crosses from the west strip to the east strip: engines use M1 to M6, M7
       is vertical, and no buffer sits over a hard block.
     - high
     - A channel about 8 um tall with placement rows between engines 1 and 2
       carries every west-to-east net and its repeaters.
     - top global route with no overflow; the project's floorplan check holds
       the channel's rows and the engines' pin sides
   * - DR9
     - The throughput budget counted 510 CTUs per engine, but engine 1 codes
       540 and starts two CTU times late, so 4K120 allows 13,838 cycles per CTU,
       not 14,706. The 8x8s that wait for their predecessor add about 290
       cycles per CTU.
     - medium
     - The budget counts 542 CTU times and the predecessor wait.
     - bench run ``workload``, figure ``ctu_cycles`` held to 13,600
   * - DR10
     - Pricing of CTU 5 must see the state after CTU 3. If the engine settles
       CTU 4 and then stalls, the walk of CTU 4 runs during the stall and the
       copy for CTU 5 sees the state after CTU 4; without the stall the copy
       and the walk overlap. Decisions then depend on stalls.
     - high
     - The copy of the pricing set for CTU c + 1 waits for the walk of
       CTU c - 1, and the walk of CTU c starts only after that copy.
     - bench runs ``backpressure`` and ``reset_*`` (random stalls between
       CTUs), every record compared with the model, which has no stalls
   * - DR11
     - Five candidates of row 1, CTU 0 come before the last candidate of row 0,
       CTU 1. Four fill engine 1's FIFO and the fifth blocks the stream, while
       engine 1 waits for engine 0, which needs the candidate behind it.
     - high
     - The interface requires wavefront order in the stream: the first
       candidate of row r, CTU c follows the last of row r - 1, CTU c + 1.
     - every case is generated in the closest legal interleaving (``workload``,
       ``deep``)
   * - DR12
     - The walk of CTU 5 needs the split and skip contexts, MPM flags and
       vector differences of its CUs, which depend on neighbours whose units
       CTU 5's own write-back and CTU 6's decisions have overwritten.
     - high
     - Each unit saves, when its CU is decided, the values the walk needs
       (``skip_inc``, greater flags, MPM flag, cbf, indices), and the engine
       keeps each node's ``split_inc`` for the walk. The 64x64 mode-map word has
       room for them, so no new storage is needed.
     - bench run ``workload``, later rows compared with the model
   * - DR13
     - Only ``rst_core_n`` is asserted while ``axi_awvalid`` and ``axi_awready``
       are high. An asynchronous clear of ``axi_awready`` lets the manager count
       the address as taken while the slave did not, and the bus hangs.
     - high
     - Ready outputs are ``clk_half`` flops with synchronous resets, so they
       fall only at a ``clk_half`` edge. A transfer taken before that edge is
       answered.
     - bench run ``reset_core`` with an AXI write in flight
   * - DR14
     - ``rst_core_n`` is pulsed alone mid-picture. The sender still offers the
       old picture's CU 37, which enters the cleared FIFOs, and the next
       picture's engine receives CU 37 where it expects CU 0.
     - high
     - While no picture is active, candidates are taken and discarded. The
       sender drops the old picture and sends new candidates only after the
       START write response.
     - bench runs ``reset_core`` and ``reset_half``
   * - DR15
     - One engine at 4 lanes with one candidate every 4 cycles: each CU start
       waits about 6 cycles for its predecessor, and the delay never drains, so
       a CU's last candidate waits behind a growing backlog and misses 32
       cycles.
     - medium
     - Partly fixed, and open for CUs of one candidate. The rate lanes price
       a candidate's own bins, at most 7, while the CU before is still in
       the pipeline, and the neighbour stage behind them adds the bins that
       depend on the neighbours once that CU has settled (NS1 to NS5). From
       one settle to the next there are then 6 core cycles, and one more
       for each further candidate. The line-buffer write-back runs beside
       the next CTU, the units above the next CTU are read while the CTU
       finishes, the engine steps over a whole outside subtree in one cycle
       and a gated engine wakes when its wait ends. On the RTL of
       ``e27a5b9`` at 2 lanes CUs of one candidate miss the bound across a
       long row one unit high (64 core cycles in 3840 x 8, WS1) and with
       most-bins candidates in 256 x 8 (48). At 4 lanes one
       candidate per CU also misses it in full CTUs (74 in 64 x 64, 70 in
       256 x 64), since each CU gets 4 core cycles against the loop of 6.
       The misses are listed as an open item.
     - bench run ``latency``; ``make check-lanes check-latency-rated`` (the
       run at 2, 4 and 6 lanes, and at the rated input)
   * - DR16
     - The core logic raised the pop, export and hand-off registers on the core
       edge that also raises ``clk_half`` or ``clk_qtr``. In silicon the
       divided flop takes the old value there; zero-delay simulation gives the
       new one, so the bench passed. With 100 ps clock-to-output on the core
       flops, the latency run reached 38 cycles and the workload records
       differed from record 0.
     - high
     - Core-to-divided data is launched only on the edge that takes
       ``clk_half`` low, or after which the count is 3. To keep the latency, the
       receive queue moved from ``clk_half`` to ``clk_core`` behind the port
       register, which changes the plan's receive step.
     - the bench with every top flop given a clock-to-output delay (same
       records as zero delay), and the four-state and divider checks
   * - SG1
     - Throughput was measured on 6 x 8 CTU pictures, where each row is two
       CTUs behind the one above and a row lasts 6 CTU times, so at most three
       rows are in flight and each busy engine gets a candidate every 3 core
       cycles. The shared stream never limits there. The 4-lane part read
       9,994 on the most-bins picture and would have passed with a stream of
       0.8 candidates per cycle, where a 4K row needs one.
     - high
     - The workload and most-bins pictures are 1,024 x 512 (16 x 8 CTUs). The
       bench's window (rows 4 to 7, CTUs 2 to 15) then has 44 of its 56 gaps
       with four engines in flight, derived in the specification under
       Throughput measurement. The two-lane block is measured again on them.
     - bench runs ``workload`` and ``maxbins`` of both parts, with the goals
       on ``bench_ctu_cycles`` and ``bench_maxbins_ctu_cycles``
   * - SG2
     - ``carpo_md`` instantiated ``md_engine`` with its default ``LANES`` of 2,
       and the testbench overrides no parameter, so a four-lane build could be
       neither synthesized nor simulated without changing the released
       block. An engine cell target alone would pass a two-lane engine.
     - high
     - ``LANES`` comes from the define ``CARPO_LANES`` (default 2), and
       ``CARPO_LANES4`` selects the module headers ``md_engine_lanes4`` and
       ``carpo_md_lanes4``. Only the speed grade's design files and flow
       settings set them. Each part's header is written out in full, since
       sign-off finds a design's modules by their text, and the released
       headers sit on the lines and columns that synthesis records, so the
       two-lane netlists keep every source position. The engine's limits of the speed
       grade carry the most-bins throughput goal, and its bench runs that
       case.
     - both levels' synthesized two-lane netlists, made from a checkout at
       the release's path, are byte for byte those of release 1.1; sign-off
       of ``md_engine_lanes4`` with ``bench_maxbins_ctu_cycles``
   * - SG3
     - Four lanes add flops, so the engine's four chains grow past the
       length that the released flow allows, and the floorplan and scan
       check would fail them.
     - medium
     - The speed grade's chain length follows from its own flop count:
       3,802 flops after synthesis (113 more than two lanes, for the lanes
       and a third entry in the neighbour stage's queue), so chains of 951
       or 950 (``make engine-synth`` at ``e27a5b9``).
     - floorplan and scan check and scan flush on the speed grade's databases
   * - SG4
     - The latency margin at 4 lanes was quoted from the paced latency run (22
       cycles), while at the rated input of one candidate per 4 core cycles
       the RTL measured 30, two under the bound. The 4-lane budget tables
       disagreed (23 and 24 cycles).
     - medium
     - Open for the inputs of DR15. At 4 lanes the RTL of ``e27a5b9``
       measures 18 core cycles on the ordinary mix at exactly the rated
       input, 20 with CUs of 32 most-bins candidates and at most 30 on every
       other judged input, but one candidate per CU of the ordinary mix
       misses the bound in full CTUs (74 in 64 x 64, 70 in 256 x 64) and two
       most-bins candidates per CU in 256 x 8 read 50, so no margin can be
       quoted for CUs of one or two candidates. The specification's budget
       table sums to 20 at 4 lanes (NS4). The wait for the ``clk_qtr`` edge
       is up to 4 core
       cycles, since the collector loads its hand-off register on the core
       edge before a ``clk_qtr`` edge and the output register takes it at
       that edge, so the plan's entry of 3 for that wait is one short of its
       own total.
     - ``make check-latency-rated`` and the bench's ``latency`` run on the
       speed grade

The neighbour stage
-------------------

The engine's candidate pipeline was changed so that CUs of few candidates
meet the latency bound (specification, sections Data flow, Neighbour units
of a CU, Contexts across CTUs and rows, and Latency and throughput). The
change was reviewed the same way, by working cases through it against the
requirements and the specification, and by playing about 2,000 random
pictures at 2 and 4 lanes, which matched the model record for record. NS1
to NS5 are its findings.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 28 18

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - NS1
     - The bench reports some inputs without judging them, and the rule it
       gave did not show that no engine could hold the bound for them. One
       candidate per CU of the ordinary mix in a 256 x 8 picture (seed 56)
       walks 47 to 59 bins per CTU, fewer than the 64 core cycles of its
       candidates at 2 lanes, and reads 84 core cycles at CU 0 of CTU 3.
     - high
     - Only inputs that the port's or the walk's arithmetic rules out are
       reported unjudged, each with its arithmetic in the specification,
       and an input that needs exactly the time its candidates give is
       judged. The input of the case is judged and listed as a miss.
     - ``latency_single_mix_256x8`` in the latency run (32 at 2 lanes on
       the RTL of ``cb1cce4``), and ``latency_single_mix_3840x8`` (WS1)
   * - NS2
     - In 256 x 64 with one candidate per CU of the ordinary mix at 2 lanes,
       CTU 0's winning 64x64 settles at core cycle 797 and its 16-unit
       mode-map write starts. CU 0 of CTU 1 settles at 811 and wins while
       that write runs, so its own write waits, and CU 1's neighbour values,
       whose load waits for a waiting write, load at 823. CU 1's record
       comes 34 core cycles after its beat.
     - medium
     - Mode-map jobs have a waiting entry behind the running one, which
       holds the unit, origin and depth of a CU that wins while a job runs,
       and fetches read through both entries, so the load goes on. Only a CU
       that settles while both entries are taken holds the next load.
     - ``latency_single_mix_256x64`` in the latency run (30 at 2 lanes on
       the RTL of ``cb1cce4``)
   * - NS3
     - In 256 x 8 with one or two candidates per CU of the ordinary mix at
       2 lanes, CTU 1's walk applies 51 bins but takes 85 core cycles: 17
       waiting for the mode map behind CTU 2's fetches and writes, the rest
       stepping over outside and crossing nodes. The copy for CTU 3 then
       also waits for the snapshot's first burst, and CU 0 of CTU 3 gets its
       record 42 core cycles after its beat.
     - medium
     - The snapshot gives way to a copy at any burst (a copy only reads
       words 0 to 2), the walk goes from a crossing node straight to the
       shallowest inside node at its corner, and walk reads go ahead of
       mode-map writes to the other half of the map.
     - ``latency_pairs_mix_256x8`` in the latency run (28 at 2 lanes)
   * - NS4
     - The specification, the integration notes and the README described
       the engine before the change: data flow, when a CU's neighbours are
       read, the copy and walk order, the latency budget (recounted from the
       RTL as 24 core cycles at 2 lanes and 20 at 4, against 23 and 19 in
       the table, plus the waits of the loop, the record register, a
       waiting write and the CTU start), the latency and throughput tables
       and the engine's flops and chains.
     - medium
     - The documents were rewritten from the runs of the changed RTL. The
       budget table counts the engine's input register, FIFO write and
       intake as three core cycles, 24 and 20 in all, and the waits are
       described below it.
     - the run record "Latency repair: the neighbour stage"
   * - NS5
     - With the last-row fault applied (``last_row`` compared with ``!=``),
       the bench's last_row run still passes at 2 lanes (22), and fails only
       at 4 (50).
     - low
     - Since the snapshot gives way to a copy in every row, the fault holds
       only the walk of CTU 2, and in a row of four CTUs no copy waits for
       it. The last_row run plays ``latency_last_row_320x8``, five CTUs of
       most-bins CUs of two and one candidates in turn with a beat of two
       every 16 core cycles, so the copy for CTU 4 waits behind the held
       walk.
     - the last_row run: on the RTL of ``e27a5b9`` it reads 26 and 22 core
       cycles at 2 and 4 lanes, and 58 and 50 with the fault, which fails
       at both widths (run record "The last-row fault and the last_row
       run")

The faster update walk
----------------------

The walk was changed so that CUs of one candidate keep up in rows one unit
high: a snapshot gives way to a copy at any burst, the finder goes from a
crossing node straight to the shallowest inside node at its corner, and
the walk's reads go ahead of mode-map writes (specification, section
Contexts across CTUs and rows). The change was reviewed the same way, by
working cases through it and by playing random pictures. WS1 to WS4 are
its findings.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 28 18

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - WS1
     - Short rows still miss the bound. In a picture 256 x 8 or wider with
       one candidate of the ordinary mix per CU at the rated input and
       2 lanes, the next CTU's copy waits for this CTU's walk, so each CTU
       takes its walk time plus about 6 core cycles, against 64 at the rated
       input. A walk took 72 to 101 core cycles (mean 79): 37 to 70 bins
       (mean 52.5), about 9 cycles behind the next CTU's fetch reads and
       about 16 with nothing ready in the finder, 14 of them outside nodes
       stepped over one a cycle. On the RTL of ``0b74d8a`` the worst record
       read 64 core cycles at 256 x 8, 88 at 1024 x 8 and 104 at 3840 x 8.
     - high
     - Partly fixed, open for long rows. The latency run plays a row of 60
       CTUs (``latency_single_mix_3840x8``), so the bench judges the steady
       state. The finder keeps two nodes ahead through a ready entry and
       reads an inside node in its first cycle there, the context unit takes
       the next command in the last cycle of a walk or copy, the walk reads
       the map in a fetch's idle last cycle and while the write-back passes
       a unit on, and the snapshot holds its next burst while a copy is
       about to be asked for. 256 x 8 then read 32 and 3840 x 8 read 80 at
       2 lanes. A finder that jumps past the parent after an outside node of
       the bottom row gained only 66 to 62 at 256 x 8 and is not built. The
       repairs still known are in the specification, section Latency and
       throughput.
     - ``latency_single_mix_3840x8`` and ``latency_single_mix_256x8`` in
       the latency run (80 and 32 at 2 lanes, ``make check-lanes`` at
       ``cb1cce4``), the first listed as ``latency_rated_backlog``
   * - WS2
     - The last row's unused snapshot still delayed the walk. In
       ``latency_single_mix_256x8`` at 2 lanes the walk of CTU 2 was taken
       36 core cycles late behind the snapshot of CTU 1, which paused for
       CTU 2's write-back.
     - medium
     - None. Writing no snapshot in the last row was tried on the faster
       walk and read 82 core cycles in 3840 x 8 against 80 without it, so it
       is not applied. ``copy_near`` and the walk's reads during write-back
       already remove that wait.
     - ``latency_single_mix_256x8`` in the latency run (28 at 2 lanes,
       ``make check-lanes`` at ``e27a5b9``), and the last_row run
   * - WS3
     - The documents described the engine without the neighbour stage.
     - medium
     - The documents of this tree describe the engine with the neighbour
       stage and the faster walk, each figure with its run.
     - the specification's sections Data flow, Neighbours, Contexts across
       CTUs and rows, and Latency and throughput
   * - WS4
     - The mode map held the walk for the whole write-back of a row's last
       CTU (``S_WB``, ``S_WBDONE``) and in a fetch's third step, where no
       read is issued.
     - low
     - The walk now reads in a fetch's idle last cycle and while any
       write-back passes a unit to the shared memory. The write-back of a
       row's last CTU still holds the walk's reads for its whole length,
       which stays open.
     - ``latency_single_mix_256x8`` (28 at 2 lanes) and
       ``latency_spaced2_256x8`` (28 at 4 lanes) in the latency run
       (``make check-lanes`` at ``e27a5b9``)

Checked and found sound, on the RTL of ``0b74d8a``: 1,100 random pictures
at 2 lanes and the same 1,100 at 4 lanes matched the model record for
record. Of these, 400 were 8 to 336 pixels wide and 8 to 280 tall, with
only one width and three heights a multiple of 64, and 400 were 8 to 520
wide and 8 to 280 tall, none a multiple of 64. The other 300 were 256 to
376 wide and 72 to 192 tall, where a copy meets a snapshot that the next
row loads. A copy took the snapshot port at bursts 0 to 7 about 440 times,
and the rows below loaded the slot correctly. At each width 70 resets
landed during a snapshot, a copy or a walk that it gave way to. The
finder's descent is equivalent to the old search, and a walk read held
back a mode-map job at most one cycle in three, so no job starves.

The waiting mode-map job and the walk's look-ahead
--------------------------------------------------

Three later changes give the mode map a waiting write job behind the running
one, keep the walk's finder two nodes ahead through a ready entry, let the
walk read the map in a fetch's idle last cycle and during write-back phases,
and hold a snapshot burst while a copy is about to be asked for
(``copy_near``). They were reviewed the same way on the RTL of ``cb1cce4``.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 28 18

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - JW1
     - ``latency_single_mix_3840x8`` at 2 lanes still misses the bound: 80
       core cycles at CU 0 of CTU 43, the first miss at CU 0 of CTU 3 (38),
       and 456 of its 480 records over 32. Walks start every 69.9 core
       cycles on average against the 64 of a CTU's candidates. A walk takes
       60.8 cycles for 50.9 bins, of which 3.9 come before the first bin,
       2.2 after the last and 3.7 are finder bubbles behind fetch reads. The
       copy for CTU k+1 must come between walk k-1 and walk k and shares the
       command register with them. The copy for CTU 15 is asked for at
       cycle 1166 and waits until walk 13 ends at 1181, so walk 14 is taken
       only at 1185 although CTU 14 had settled by 1165.
     - medium
     - Open. Starting walk k's finder during the pricing copy (the copy
       reads words 0 to 2 in its first three steps, and the walk's first
       write comes about 4 cycles later) and a second ready entry would
       bring the period near 62 core cycles by estimate. Neither is built.
     - the latency run (``cu_latency_single_mix_3840x8_cycles``), listed as
       ``latency_rated_backlog``
   * - JW2
     - Not a demonstrated fault. ``wait_unit`` can be rewritten between the
       forward select and the data when ``job_resume`` and ``job_queue``
       meet a fetch read. Only the left read in the ``fetch_go`` cycle can
       see that timing, and its unit then lies in the settling CU, which the
       settle patches, or outside both entries.
     - low
     - None, since no case fails. A counter for the case read 0 while
       ``fetch_go`` met ``job_resume`` about 59,000 times. A one-gate guard
       would select ``job_unit`` when the entry moved to the job in the
       read cycle.
     - the random pictures below (counter in the review's scratch bench
       only)

Checked and found sound: 1,350 random pictures at 2 and 4 lanes matched the
model record for record, and again with ``dec_ready`` low 30% to 50% of the
time and with gaps in the input, 4,300 runs in all. 1,199 of the 1,200
generated pictures have a side that is not a multiple of 64 and 526 a side
of 32 pixels or less, and they hold 487 winning 64x64 CUs and 910 winning
32x32 CUs. A parent waited behind its child's job in 32,447 cycles, a third
CU settled with both entries full 13,487 times and a fetch took neighbours
from the waiting entry 58,163 times. The forward selects never had two bits
set, and the write-back never read the waiting entry's half. The walk read
the map in a fetch's last cycle 158,035 times and during write-back phases
12,882 times, and no fetch or write-back lost its data or starved.
``copy_near`` paused a snapshot 251 times, for at most 60 cycles. 144 resets
of ``clk_core`` or ``clk_half`` at the new triggers, with a job waiting or
pending, the ready entry full or a ``copy_near`` pause under way, were all
followed by a correct picture. Not reached: a winning 64x64 settling while
both entries are full, and rarely a ``copy_near`` pause against a snapshot
that a later row loads.
