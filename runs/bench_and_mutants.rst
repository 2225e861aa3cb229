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
