Testbench, mutants and the launch-edge fault
=============================================

The testbench was written from the specification alone and runs eleven
times under Verilator in about 6.5 s of simulation. Every record is compared
with the reference model, per engine and in order.

.. list-table:: signoff run signoff/carpo_md.toml --only lock,design,bench,coverage,mutants
   :header-rows: 1

   * - item
     - first run
     - after the new tests
   * - bench
     - 15 of 15
     - 15 of 15
   * - coverage, lines / branches
     - 98.4% / 96.6%
     - 99.5% / 98.5%
   * - mutants, general draw
     - passed, 6 survivors in all
     - 29 of 30
   * - mutants, control draw
     - passed
     - 18 of 20
   * - ``ctu_cycles``, ``cu_latency_cycles``
     - 11,242, 30
     - 11,242, 30

Survivors and what answered them:

- The walk's edge test in the context unit (bit 1 of the column sum): caught
  by pictures two CTUs wide whose CTU 1 crosses the right edge (72 to 120
  pixels wide).
- Line-buffer address bit 7 stuck at 1: caught by a 2,112 x 264 picture; five
  rows are needed before a row reads an entry that an aliased write spoiled.
- The ``clk_core`` clock mux's scan select: caught by a test-mode phase with
  ``scan_clk`` running.
- Still surviving: an engine clock gate's test enable (visible only through
  the scan chains, which the RTL does not have), the collector FIFO's term of
  its idle flag (the picture-end rule needs two idle cycles, which covers the
  three cycles in which that term alone matters) and one term of the walk's end
  state (it changes the busy flag one cycle early, which no port shows). They
  stay listed here as weaknesses of the bench.

The launch-edge fault (design review DR16). The own four-state check gave
different results from Verilator, and a simulation with 100 ps clock-to-output
on the core flops failed the latency run (34 and 38 cycles) and mismatched the
workload from record 0. The core logic raised the pop, export and hand-off
registers on the core edge that also raises ``clk_half`` or ``clk_qtr``, which
only zero-delay simulation takes as intended. After the fix the zero-delay and
delayed-flop simulations give identical logs (11 of 11 runs).

Not run here: gate-level simulation, equivalence, crossings.

Survivors of the RTL freeze runs and the bin mix
------------------------------------------------

The full sign-off runs at RTL freeze left six survivors in the engine's draw
and two in the top's (run record "RTL freeze", section Weaknesses of the
bench). Four of the engine's six were not weaknesses of the bench but of the
engine's configuration, which ran the bench with the workload run alone. That
picture is a multiple of 64 in both directions, has 32 candidates in every CU
and is the first picture after reset. The mutant runs also start every
register at all ones, so a CTU size register that is never loaded holds 15,
which acts like 8 on a whole CTU.

We applied each mutant by hand to a copy of the RTL. Each fails a run that the
top already had, and the same runs pass on the real RTL.

.. list-table::
   :header-rows: 1

   * - mutant (engine draw)
     - what it does
     - first failing run and picture
     - what the bench reports
   * - 2, ``md_engine_control.v:495``, ``ctu_ready`` match stuck at 0 for
       ``height``
     - the CTU height is never loaded
     - ``edge_narrow``, edge (200 x 136)
     - watchdog after 40,000 idle core cycles, the engine of row 2 waits for
       CUs below the picture
   * - 98, ``md_engine_control.v:439``, ``clear`` inverted for ``width``
     - the CTU width is loaded only during a clear
     - ``edge_narrow``, edge
     - watchdog, the engine waits for CUs right of the picture
   * - 23, ``md_engine_control.v:172``, ``row[3]`` stuck at 1 in
       ``ar_in_line``
     - row 0 takes its above-right unit from the line-buffer units left over
       from the engine's previous picture
     - ``edge_narrow``, edge120 (the seventh picture)
     - engine 0 record 0 mismatch, a merge CU of row 0 with the motion of a
       unit from the picture before, then the rates of the CUs after it
   * - 103, ``md_engine_control.v:418``, ``!job_active`` stuck at 1
     - a CU that settles while the mode-map write of the CU before is still
       running starts its own write and cuts the other one short
     - ``backpressure`` (small picture, one to four candidates per CU)
     - engine 0 record 205 (CU 35 of CTU (2,0)) mismatch, its motion taken
       from a unit that kept a child's mode

The engine's configuration now runs seven of the bench's twelve runs
(workload, latency, backpressure, reset_core, edge_narrow, malformed, deep).
Its sign-off draw catches all four::

    2,all,caught,test=edge_narrow,"rtl/engine/md_engine_control.v:495: ..."
    23,all,caught,test=edge_narrow,"rtl/engine/md_engine_control.v:172: ..."
    98,control,caught,test=edge_narrow,"rtl/engine/md_engine_control.v:439: ..."
    103,control,caught,"test=backpressure,seed=3","rtl/engine/md_engine_control.v:418: ..."

Survivors that no port shows
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The other survivors change nothing that the interface specifies. Each was
applied by hand and passes all twelve runs. A probe bound into a copy of the
RTL counted the cycles in which the mutated term alone decides, over the
eleven runs that existed before the maxbins run. They stay listed as
weaknesses of the bench.

* Engine 16, ``md_context.v:365``, bit 1 of ``second_value`` stuck at 0 in
  lane 3 of the QP initialization. Lane 3 builds states 3, 11 and 19, and only
  state 19 (initValue 154) has that bit set. The term decides in the one
  cycle of an initialization that writes word 2 (29 cycles over the runs).
  State 19 then reads 0x1E instead of 0x01. The specification lists states 18
  to 255 as unused by the engine, and no rate lane, split penalty or walk
  reads state 19. It reaches the pricing copy and the snapshot SRAM, which no
  port shows, and the sign-off command does not let a bench look inside the
  block.
* Engine 93, ``md_engine_control.v:439``, ``clear`` stuck at 0 for
  ``cmd_height``. The term decides only in a cycle with ``clear`` high,
  ``start`` low and the advance from CU 84, which never happened in any run.
  ``cmd_height`` would then take the CTU's height. The context unit reads
  ``cmd_height`` only with a walk command, and every walk command comes from
  a later CU 84 advance, which writes ``cmd_height`` in the same cycle.
* Top 94, ``cm_collector.v:164``, ``fifo0_valid`` left out of
  ``collector_idle``. The term decides while a record waits in the collector
  FIFO with the hand-off register empty, from the cycle after it was taken to
  the next ``qtr_launch``. That is three core cycles at most, six inside a
  sync hold (11,953 busy cycles over the runs). The picture ends only after
  two cycles of ``finish_ready``, which needs ``engines_idle``, and that
  needs every engine out of its rows. A record meets an empty collector only
  within a cycle or two of its settle, because a record held back by a full
  collector enters behind the records that held it. If it is the picture's
  last record (CU 84 of its engine's last CTU), that engine is then still
  writing back the 8 bottom units of the CTU, 16 core cycles or more, before
  it leaves its row. So ``engines_idle`` is never true in those cycles (none
  in the runs), and the end of the picture cannot move.
* Top 100, ``md_context.v:553``, engine 1 leaves the end state of the walk
  without waiting for ``update_valid``. The end state follows the last leaf
  bin, and that bin's write lands in the first end-state cycle anyway,
  because the write port follows ``update_valid`` while the state is still
  the walk. The term decides only in that cycle (310 walk ends over the
  runs). The walk, and so the context unit's busy flag, ends one core cycle
  early. The next read of the context SRAM (copy or snapshot) comes at least
  two cycles after the last write, so every record is unchanged. Only the
  start of the next CTU or row may move one cycle earlier, and the
  specification fixes no such cycle, only a latency bound that an earlier
  start cannot break.
* The engine clock gate's test enable stuck at 0 (``md_clock_gate.v:9``,
  engine 11 and top 24, both set aside by the command). With ``test_mode``
  high the specification leaves the functional behaviour open (section
  Modes). Only the scan chains, which the flow inserts after synthesis, show
  whether a gated engine gets ``scan_clk``. The mutant passes every run,
  including the sync run's test-mode phase, in which the engines are idle and
  gated.

.. list-table:: ``signoff run ... --only lock,design,bench,mutants``, each level with its own output folder
   :header-rows: 1

   * - level and draw
     - RTL freeze runs
     - this run
   * - ``md_engine``, all
     - 27 of 30
     - 29 of 30 (survivor 16)
   * - ``md_engine``, control
     - 17 of 20
     - 19 of 20 (survivor 93)
   * - ``carpo_md``, all
     - 30 of 30
     - 30 of 30
   * - ``carpo_md``, control
     - 18 of 20
     - 18 of 20 (survivors 94 and 100)

The engine's mutant check now takes 194 s instead of 1,555 s, because most
mutants fail in the short runs rather than in a full workload. Both runs ended
``SIGNOFF PARTIAL`` with lock, design, bench and mutants passed, the top's
bench 16 of 16 and the engine's 10 of 10.

Mutants of the speed grade
~~~~~~~~~~~~~~~~~~~~~~~~~~

The speed grade is the same RTL with ``CARPO_LANES=4`` and ``CARPO_LANES4``,
so the command draws the same mutants by their text. On the 16 x 8 CTU
pictures, ``signoff run signoff/carpo_md.toml --only design,bench,mutants``
and the same for ``carpo_md_lanes4`` (commit ``6b569c7``, each with its own
output folder) gave:

.. list-table:: Top-level draws on the 16 x 8 CTU pictures
   :header-rows: 1

   * - draw
     - ``carpo_md``
     - ``carpo_md_lanes4``
   * - all
     - 30 of 30
     - 29 of 30 (survivor 27)
   * - control
     - 18 of 20 (survivors 94 and 100)
     - 18 of 20 (survivors 94 and 100)

Survivor 27 (``cm_clock_buffer.v:7``, ``div_half`` inverted at the input of
the ``clk_half`` clock buffer) moves ``clk_half`` by one core cycle against
the divider's count, so every crossing into and out of ``clk_half`` sees the
other phase. At two lanes the latency run catches it (34 core cycles against
the bound of 32). At four lanes that run read 22 cycles with the mutant as
without it (mean 19 over 170 records), and every record of every run was
unchanged, so no run of the bench decided on it.

The testbench now checks the phase of ``clk_half`` at the ports (CARPO-MD
testbench, section How it works). ``cand_ready`` and every AXI output may
change only on a core edge at which the peers' ``clk_half`` rises, and they
are compared at every falling core edge after reset with their values at the
one before. Sign-off refuses mutants while the listed latency run fails, so
the survivor was applied by hand: a copy of ``cm_clock_gen.v`` in the build
folder with ``div_half`` inverted at the input of ``u_half_clock_buffer``,
and copies of both tops' sign-off configurations that name it and leave out
the latency run. ``signoff run ... --only bench`` on those copies failed all
eleven runs at both widths, each on five errors of the new check. The
four-lane workload run printed::

   ERROR at 45.6 ns, core cycle 41, case workload: clk_half output changed off a clk_half edge (cand aw w b ar r 100000 to 111000, resp 0000 to 0000, rdata 00000000 to 00000000)
   ERROR at 47.8 ns, core cycle 43, case workload: clk_half output changed off a clk_half edge (cand aw w b ar r 111000 to 100100, resp 0000 to 0000, rdata 00000000 to 00000000)
   ERROR at 50.0 ns, core cycle 45, case workload: clk_half output changed off a clk_half edge (cand aw w b ar r 100100 to 100000, resp 0000 to 0000, rdata 00000000 to 00000000)
   ERROR at 54.4 ns, core cycle 49, case workload: clk_half output changed off a clk_half edge (cand aw w b ar r 100000 to 111000, resp 0000 to 0000, rdata 00000000 to 00000000)
   ERROR at 56.7 ns, core cycle 51, case workload: clk_half output changed off a clk_half edge (cand aw w b ar r 111000 to 100100, resp 0000 to 0000, rdata 00000000 to 00000000)
   BENCH FAIL: test workload, 5 errors

The first error is an AXI write, whose ``axi_awready`` and ``axi_wready``
rise one core cycle after the peers' ``clk_half`` edge. The two-lane runs
printed the same lines. On the unchanged RTL the bench runs of all four
levels stay open on the listed latency run alone, with no error from the new
check, so the survivor's row has left ``signoff/pending``. Sign-off's
gate-level simulation with the check (``signoff run ... --only gatesim`` on
the synthesized and final netlists of ``make signoff`` and ``make
signoff-lanes4`` at ``83a554e``) left all four levels open on the listed
latency run alone, with the same error counts as on RTL.

Shared random state of the testbench
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The backpressure run with seed 3 fails on the speed grade's synthesized top
netlist, from every start of sign-off's gate-level simulation::

   ERROR at 19308.1 ns, core cycle 17379, case small: no record waits inside the block at the end of the picture

The netlist is not at fault. Three processes of the testbench, the candidate
source, the decision sink and the AXI manager, run on the falling edge of
``clk_core`` and draw from one random state. The language leaves their order
open, and each Verilator model picks its own: on the RTL the sink draws
first, on the synthesized netlist last, and the final netlist has a third
order. From core cycle 43 on, the models therefore get different
``dec_ready``, ``axi_bready`` and ``axi_rready`` patterns. We checked this
with two diagnostic copies of the bench, kept out of the repository. One
logs every draw and reproduces both outcomes. The other gives each process
a random state of its own. With that copy, the RTL and both netlists agree
on every port and on 92 flops at the clock crossings for all 18,069 core
edges, and all three pass.

The check itself is marginal at four lanes. The bench starts holding its
sink up to 130 cycles after the last beat, and the block drains that beat's
records in about 84. The locked bench fails it on the RTL for seeds 5, 6, 8,
13 and 16 of 1 to 16 at four lanes, and for seed 16 at two lanes. It needs a
random state per process, or a hold that starts at the last beat, once the
testbench may change. Until then the miss is listed in ``signoff/pending``.

Bin mix and the rating at two lanes
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A candidate holds the two rate lanes for ``ceil(bins / 2)`` core cycles. The
reference model now counts the context-coded bins of every candidate it
prices, and the bench prints that mix for the workload (``FIGURE
mean_ctx_bins_per_cand``).

.. list-table:: The workload's candidates (130,560)
   :header-rows: 1

   * - context-coded bins
     - share
     - lane cycles
   * - 2 (skip, 8x8)
     - 15.2%
     - 1
   * - 3
     - 4.9%
     - 2
   * - 5
     - 43.8%
     - 3
   * - 6
     - 6.1%
     - 3
   * - 9
     - 0.3%
     - 5
   * - 10
     - 2.8%
     - 5
   * - 11
     - 12.0%
     - 6
   * - 12
     - 12.1%
     - 6
   * - 13
     - 2.8%
     - 7

The mean is 6.45 bins, or 3.54 lane cycles a candidate. Four busy engines
share one candidate per core cycle, 4 core cycles a candidate for each, so the
workload's 11,242 core cycles per CTU are set by the stream and not by the
lanes.

A 16-bin candidate cannot be built. The binarization gives at most 13
context-coded bins, and 12 in an 8x8, which has no ``split_cu_flag``
(specification, section Header binarization). The new maxbins run therefore
sends the workload's picture with every candidate at that most: AMVP,
``ref_idx`` 2 or 3, and both motion components more than 1 away from every
predictor. That is 6.25 lane cycles a candidate.

.. list-table::
   :header-rows: 1

   * - run
     - mean bins
     - core cycles per CTU
     - 4K120 (13,838 per CTU time)
     - 4K60 (27,676)
   * - workload
     - 6.45
     - 11,242
     - holds
     - holds
   * - maxbins
     - 12.25
     - 18,148 (16 gaps, 17,964 to 18,284)
     - misses
     - holds, 34% to spare

Lane time alone is 85 x 32 x 6.25 = 17,000 core cycles, so about 1,150 per
CTU go to CU starts and neighbour fetches. At the rated input of one candidate
per 8 core cycles, the same count gives about 22,900 core cycles per CTU,
still inside 4K60. The maxbins run takes 4.4 s, which brings the twelve runs
to about 11 s.

We also ran ``--only lock,design,bench,coverage`` on both levels. With the
added runs the engine's coverage rose from 94.8% of lines and 92.2% of
branches to 99.3% and 98.5% (82 s instead of 954 s), and the top's stayed at
99.5% and 98.5%.

Not run here: gate-level simulation and every later check. The engine's
added runs will lengthen its gate-level simulation in ``make signoff``.
