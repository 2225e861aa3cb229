CARPO-MD integration notes
==========================

``carpo_md`` is a hard block of 223.884 x 186.57 um in ASAP7. Candidates and
register accesses enter on the west edge and decision records leave on the
east edge. Between the two edges lie four ``md_engine`` hard macros (strips of
149.58 x 44.28 um, all placed R0), two stacked from the south edge and two
from the north. The chip gives the block a single clock root (``clk_core``,
900 MHz), the sync pulse, three resets, the test controls, and VDD and VSS on
M7. The block makes ``clk_half`` and ``clk_qtr`` itself, and each functional
output comes from a register of its clock (CARPO-MD interface).

The RTL of this hand-off repairs six faults of release 1.2, steps over
outside CUs in one cycle, wakes a gated engine when its wait ends, reads the
units above the next CTU early and writes the snapshot a word a cycle (run
records "RTL repairs and latency at the rated input", "Latency at picture
edges and row starts" and "Divider outputs out of hold repair"). Its engine
also prices a CU's candidates while the preceding CU is still in the
pipeline, adds the bins that depend on the neighbours in a stage of their
own behind the rate lanes, queues a second mode-map write behind the
running one, and walks a settled CTU's quad tree with fewer waits (section
Engine pipeline). The die and the engine strips are larger than in release
1.2 to hold that engine (section Floorplan), and every signal pin keeps its
released side, layer and height (section Pins). Neither part is signed off,
because both still miss the latency bound for some inputs at exactly the
rated input (section Latency), and sign-off then keeps the bench, coverage,
mutants and gate-level items open.

The layouts of this RTL and floorplan (``make signoff`` and ``make
signoff-lanes4`` at ``a3780fb``, run record "Layout at the area goal of
41,790 um2") route clean and pass DRC, LVS, equivalence, setup and hold at
every level, flat timing in both parts, and the utilization target (54.4%
of the top's core at the end, 55.7% at four lanes). IR drop passes at every
level but the four-lane top, and that top also misses slew at one net
(section Speed grade). The places that
still give figures of an earlier layout are listed in section Estimates and
open items. Release 1.2 (``7912d8e``) is the last signed-off hand-off of
``carpo_md``, with the six faults.

The clock, timing and power figures in the tables below are those of the
signed-off release 1.1 databases, which release 1.2 kept for ``carpo_md``
(run records "make signoff from a clean checkout" and "Release 1.1"): "sign-off"
is that run's ``signoff run`` of ``carpo_md`` and "flat timing" its ``make
flat-timing``. The figures of the latest layouts are in the README's targets
tables. The outline, the floorplan, the pin places, the reset table, the
sections Engine pipeline, Latency and Throughput rating, and the speed
grade's table give this RTL and floorplan. The sign-off record is the table
of figures that ``signoff run --record`` keeps in ``runs/``.

Clock root
----------

``clk_core`` enters on the west edge on M6 at y = 87.95 um, next to the middle
of the edge, with ``sync_pulse`` just below it and ``scan_clk`` just above.
Right behind the pin a clock mux selects ``scan_clk`` in test mode. The two
divider flops hang on the mux output, and root buffers follow for the core
tree, the engine trunk and the two divided trees.

The SDC declares ``clk_core`` at the pin with no source latency, so the chip
balances its tree up to the pin and adds the block's insertion below. The block
was closed with the pin driven by a BUFx4_ASAP7_75t_R, as were the other
inputs, and with 33 ps of setup and 8 ps of hold uncertainty on ``clk_core``. A
weaker root driver or more jitter than that comes out of the margins below.

.. list-table:: Clock arrival from the ``clk_core`` pin, ps
   :header-rows: 1

   * - figure
     - SS
     - FF
     - limit
     - run
   * - insertion of ``clk_core``, latest sink
     - 335.8
     - 229.2
     - 350
     - flat timing
   * - insertion of ``clk_half``, latest sink
     - 290.7
     - 178.3
     - 420
     - same
   * - insertion of ``clk_qtr``, latest sink
     - 360.7
     - 226.6
     - 420
     - same
   * - worst skew on a crossing
     - 63.7 (``clk_qtr`` to ``clk_core``)
     - 42.5 (``clk_half`` to ``clk_core``)
     - 80
     - same
   * - worst skew within ``clk_core``, timed paths
     - 30.7
     - 30.5
     - 80
     - same
   * - spread of all ``clk_core`` sinks
     - 66.1
     - 49.7
     - 80
     - flat timing
   * - mean arrival at the ``clk_core`` port registers
     - 315.6
     - 203.1
     -
     - sign-off (clock check)
   * - mean arrival at the ``clk_half`` port registers
     - 286.4
     - 175.0
     -
     - same
   * - mean arrival at the ``clk_qtr`` port registers
     - 356.4
     - 222.3
     -
     - same
   * - ``clk_qtr_out`` at its pin
     - 359.9
     - 225.1
     -
     - sign-off (timing tables)

The insertion margin of ``clk_core`` is 14.2 ps at SS. Its latest sinks are
the clock pins of the engines' context SRAMs, whose load comes from the
typical-only SRAM view, so that figure is an estimate. Counted over every
sink (registers, SRAM clock pins, clock-gate pins, the engines' sinks
included), ``clk_core`` spreads over 66.1 ps at SS and 49.7 ps at FF:
registers over 46.0 ps, SRAM clock pins over 32.7 ps and clock gates over
36.3 ps at SS. Each engine copies its clock gate to every cluster of at most
16 gated registers, and its earliest sinks are those gates (269.7 ps at SS);
the top raises its early leaves, its SRAM leaves and the divider's count and
hold flops to a floor 70 ps under the mean ``clk_qtr`` arrival (run record
"clk_core sink spread"). In release 1.0 the spread was 184.8 ps at SS.

Every register pair of every crossing is listed with its arrivals, skew
and slack in the crossing reports at SS and FF (runs/reports), 2,885 pairs in
all. The worst pair of each clock pair is 41.2 / 33.4 ps (``clk_core`` to
``clk_half``), 58.5 / 25.3 ps (``clk_core`` to ``clk_qtr``), 42.3 / 42.5 ps
(``clk_half`` to ``clk_core``) and 63.7 / 25.0 ps (``clk_qtr`` to
``clk_core``) at SS / FF, against 80 ps. No path runs between ``clk_half``
and ``clk_qtr``.

The SS Liberty view gives ``clk_core`` a clock tree path of at most 302.7 ps,
which is less than the flat insertion. The chip tree should be balanced
against the flat figures in the table.

Divided clocks and the sync pulse
---------------------------------

The divider is a two-bit count on ``clk_core``, and ``clk_half`` and
``clk_qtr`` both rise on the core edge at which it wraps to 0. ``sync_pulse``
tells all blocks which edge that is. It is one core cycle wide, in the
``clk_core`` domain, and has a 500 ps input budget. The chip must launch it
from a single ``clk_core`` flop and deliver it to each block within that
budget, so that all blocks sample it on the same edge.

A block whose divider is in phase ignores the pulse. One that is out of phase
holds its count, and both divided clocks with it, for up to three core cycles
and then runs in phase. A divided cycle is therefore stretched and never
shortened, which keeps the ``clk_qtr`` paths safe during realignment. The rule
and a worked example are in the CARPO-MD specification, section Divider.

The peers on our ports (candidate source, AXI4-Lite manager, decision
receiver) must divide the same root by the same rule from the same pulse,
because the candidate and AXI ports are timed against our ``clk_half`` and
the decision port against our ``clk_qtr``. A decision receiver can use
``clk_qtr_out`` instead (see Ports).

The divider has no reset. The first pulse must arrive while all three resets
are asserted, and the divider then loads 0 at once, because a short divided
cycle does no harm in reset. That pulse is also what takes the count out of X
in four-state simulation. Without it the divided clocks start in any phase,
and only a later pulse aligns them, by stretching.

``make check-divider`` runs the block against a neighbour divider with pulses
at every phase, in reset and in traffic, and fails unless both divided clocks
rise with the neighbour's after each pulse. ``make check-divider-netlist``
runs the same bench on the final top netlist with its engines. Each writes a
table of pulse phase, sync edge and the edge on which each of the four
dividers next rises, kept in the run reports as the divider alignment tables.
The RTL run fails as it should on a copy whose hold is shortened, and the
netlist run on a netlist whose sync pulse is cut. The bench's sync run checks ``clk_qtr_out`` against
the peers' ``clk_qtr`` at each falling core edge after the first pulse. Both
pass on the frozen RTL (run record "RTL freeze").

Resets
------

Each domain has an asynchronous active-low reset, synchronized into that
domain. The synchronizer asserts at once, and the domain's logic takes the
reset at the next edge of its clock through one plain register stage, so every
flop sees the assertion timed to its own clock. The domain leaves reset three
edges of its clock after the release, which is 3, 6 and 12 core cycles for
``rst_core_n``, ``rst_half_n`` and ``rst_qtr_n``. The reset pins are timed only
for the spread of the assertion (at most one core period to the synchronizers,
no hold check), so the chip may drive them from any clock. The worst recovery slack at a synchronizer is
1,011.2 ps at SS (sign-off).

.. list-table:: Power-up sequence
   :header-rows: 1

   * - step
     - chip
     - block
   * - 1
     - Run ``clk_core`` with ``test_mode`` and ``scan_en`` at 0 and assert
       all three resets.
     - The synchronizers assert at once, and the ready outputs and
       ``dec_valid`` fall within a few edges of their clocks (next table).
   * - 2
     - Send one ``sync_pulse`` after the resets have reached the divider
       through their synchronizers (about two core cycles after the pins).
     - The divider loads 0, and ``clk_half`` and ``clk_qtr`` run in phase with
       the rest of the chip.
   * - 3
     - Release the resets.
     - Each domain leaves reset three edges of its clock later.
   * - 4
     - Wait for the AXI ready outputs, then write LAMBDA, QP, WIDTH, HEIGHT and
       CTRL.START.
     - ``cand_ready`` and the AXI ready outputs rise once both ``clk_half``
       and ``clk_core`` are out of reset.
   * - 5
     - Send candidates once the write response to CTRL.START has arrived.
     - STATUS.BUSY is set for the picture.

A reset of one domain alone is allowed at any time. The table gives what it
costs and what the chip does next. The full outcomes are in the CARPO-MD
specification, section Resets.

.. list-table:: Reset of one domain alone
   :header-rows: 1

   * - reset
     - what the block loses
     - ports during the reset
     - chip afterwards
   * - ``rst_core_n``
     - The picture in flight is abandoned and the counters are cleared. AXI
       registers keep their values, and a record already in the ``clk_qtr``
       output register is still delivered.
     - ``cand_ready`` and the AXI ready outputs are low from the fifth
       ``clk_half`` edge. An AXI transfer taken before that is answered.
     - Drop the rest of the picture, write CTRL.START and send the new picture
       after its write response.
   * - ``rst_half_n``
     - The port registers, AXI slave and AXI registers return to their reset
       values, and the core abandons the picture as for ``rst_core_n``. An AXI
       transfer in progress is lost.
     - ``cand_ready`` and the AXI ready outputs are low from the third
       ``clk_half`` edge.
     - Reset the AXI manager with this domain, write the registers again and
       restart the picture.
   * - ``rst_qtr_n``
     - The record in the output register, if any, is lost unless it is taken
       at the ``clk_qtr`` edge that clears the register. The picture goes on.
     - ``dec_valid`` is low from the third ``clk_qtr`` edge, and the collector
       holds the next records.
     - Nothing, except that the receiver must allow for the one lost record.

An edge counts here when its reset pin was low just before it, so the first
such edge is the one at which the register stage takes the assertion. The
edge counts are those that the testbench checks (CARPO-MD testbench). The
bench resets each domain alone in mid-traffic, with a transfer on each port
in the first cycle after the reset ends (Design review, DR4).

``test_mode`` is static. It changes only while every clock is stopped low, and
the block is reset after it returns to 0. The divider runs on ``scan_clk``
during shift, so its phase is lost. We therefore follow a scan session with
the power-up sequence, pulse included.

Ports
-----

Port budgets are the external delays on the chip's side of each pin. They
count from the mean arrival of the port's clock at the block's port
registers (table in Clock root), with a minimum of 0. For example, the
candidate source launches ``cand_data`` from a ``clk_half`` flop whose clock
arrives when ours does, 286.4 ps after the ``clk_core`` pin at SS. The data
must then reach our pin within 890 ps of that edge, and the block uses the
rest of the 2,222 ps period.

The slack columns give what is left on our side of the pin in the
sign-off of ``carpo_md`` in release 1.1. They are margin inside the block and do not widen
the chip's budget.

.. list-table:: Port budgets in func
   :header-rows: 1

   * - ports
     - edge
     - clock
     - budget (ps)
     - worst setup slack, SS (ps)
     - worst hold slack, FF (ps)
   * - ``cand_valid``, ``cand_data[255:0]`` in
     - west
     - ``clk_half``
     - 890 input
     - 963.4
     - 39.9
   * - ``cand_ready`` out
     - west
     - ``clk_half``
     - 1,000 output
     - 717.2
     - 166.4
   * - ``axi_*`` inputs
     - west
     - ``clk_half``
     - 1,200 input
     - 670.1
     - 45.1
   * - ``axi_*`` outputs
     - west
     - ``clk_half``
     - 1,200 output
     - 491.9
     - 133.2
   * - ``sync_pulse`` in
     - west
     - ``clk_core``
     - 500 input
     - 277.5
     - 53.7
   * - ``rst_core_n``, ``rst_half_n``, ``rst_qtr_n`` in
     - west
     - asynchronous
     - 1,111 to the synchronizer, no hold check
     - 1,011.2 (recovery)
     -
   * - ``scan_in[19:0]`` in, ``scan_out[19:0]`` out
     - west
     - ``clk_core``
     - 370 input and output
     - 216.4 in, 368.1 out
     - 34.4 in, 40.0 out
   * - ``test_mode``, ``scan_en`` in
     - west
     - static
     - held at 0
     -
     -
   * - ``dec_valid``, ``dec_data[127:0]`` out
     - east
     - ``clk_qtr``
     - 2,000 output
     - 1,799.1
     - 91.5
   * - ``dec_ready`` in
     - east
     - ``clk_qtr``
     - 2,000 input
     - 2,072.0
     - 34.1
   * - ``clk_qtr_out`` out
     - east
     - ``clk_qtr``, forwarded
     - none
     -
     -

``dec_ready``, ``axi_bready`` and ``axi_rready`` drive the load enable of their
output register directly, so their budgets cover a fanout inside the block.
Registering them would take a record or response twice (Design review, DR5).

``clk_qtr_out`` is ``clk_qtr`` from a separate leaf buffer. Its pin sits at
the south end of the decision pins. It leaves the pin 3.5 ps after the mean
``clk_qtr`` arrival at the port registers at SS (359.9 against 356.4 ps)
and 2.8 ps after it at FF (225.1 against 222.3 ps). A receiver clocked from
``clk_qtr_out`` can therefore read the decision budgets against the edge at
that pin, to within a few ps. In shift it carries ``scan_clk``.

Floorplan
---------

The die is 691 rows tall, 223.884 x 186.57 um (41,770 um2, under the goal
of 41,790 um2), and its core is inset by two sites and one row. From west
to east the core holds:

.. list-table:: Strips across the core (floorplan of ``8ccfd01``)
   :header-rows: 1

   * - strip
     - width (um)
     - contents
   * - west
     - 20.088
     - clock root, divider, receive, AXI, resets, distributor and scheduler,
       and every west pin
   * - engines
     - 149.58
     - the four engine strips of 44.28 um (164 rows), each with a core of
       2770 sites by 162 rows, and a channel of 8.52 um between engines 1
       and 2 for every west-to-east net
   * - east
     - 54.0
     - a gap of 10 um for the shared-memory arbiter, the line-buffer SRAM on
       the north edge and the snapshot SRAM on the south edge (its east
       side 10.75 um from the core edge), then the collector, the
       ``clk_qtr`` output register and the decision pins

The CARPO-MD specification derives these sizes in section Implementation
targets.

Pins
----

Every signal pin keeps its place of release 1.2: the floorplan places each
pin from the released pin order, on its layer and edge and at its released
y on the west and east edges. The east edge lies 16.524 um further east than
in release 1.2, and the east pins moved with it, so they sit on that edge
(x = 223.884 um). The pin
order file is the reference for each pin. ``make handoff`` writes it to
``build/handoff/carpo_md/carpo_md.pins.csv`` (pin, direction, use, layer, edge,
x and y in um), and make also copies it to the run reports, where it is kept as
the ``carpo_md`` pin order. The table gives the spans of release 1.2,
measured from the south-west corner, which the pins keep.

.. list-table:: Pin groups of ``carpo_md``
   :header-rows: 1

   * - edge
     - y (um)
     - group
     - layers
   * - west
     - 45.0 to 54.4
     - AXI4-Lite, 98 pins
     - M4
   * - west
     - 54.4 to 105.2
     - ``cand_data[255:0]``, then ``cand_valid`` (104.0) and ``cand_ready``
       (105.2) at the north end
     - M4, M6
   * - west
     - 86.9 to 88.2
     - ``sync_pulse`` (86.9), ``clk_core`` (88.0), ``scan_clk`` (88.2), among
       the candidate pins
     - M6
   * - west
     - 118.4 to 172.0
     - ``rst_qtr_n`` (118.7), ``rst_half_n`` (118.8), ``rst_core_n`` (119.8),
       ``scan_in[19:0]``, ``scan_out[19:0]``, ``test_mode`` (152.8),
       ``scan_en`` (166.6)
     - M4, M6
   * - east
     - 65.9 to 111.4
     - ``dec_data[127:0]``, ``clk_qtr_out`` (66.1), ``dec_ready`` (87.3),
       ``dec_valid`` (87.7)
     - M4, M6
   * - north to south
     - the core height
     - VDD and VSS, in pairs every 10.8 um
     - M7

There are no signal pins on the north and south edges. The signal pins were
read from the ECO database of the final sign-off of release 1.2.

Power, supply and IR drop
-------------------------

VDD and VSS come in on M7 straps, 0.544 um wide, running the full height of
the core in VSS and VDD pairs every 10.8 um across the die, the first at
x = 2.1 um. The chip grid reaches them from M8.

.. list-table:: Power grid
   :header-rows: 1

   * - layer
     - use
     - width (um)
     - pitch (um)
   * - M1, M2
     - rails along the rows
     - 0.018
     - 0.54
   * - M5
     - straps
     - 0.12
     - 5.4
   * - M6
     - straps
     - 0.288
     - 5.4
   * - M7
     - straps across the whole die, engines included, and the supply pins
     - 0.544
     - 10.8

The engines carry M1 and M2 rails and M5 and M6 straps, with their
supply pins on M6, and the top's M7 straps drop vias onto them. The SRAMs have
M4 supply rails, which the M5 straps reach from above.

The specification allows 3% of static drop per rail, shared as 1.5% inside the
engine and 1.5% at the top, because the two drops add. Each level was analysed
with its pins at nominal supply.

.. list-table:: Static IR drop
   :header-rows: 1

   * - level
     - VDD
     - VSS
     - share
     - run
   * - ``carpo_md``, from its M7 pins
     - 0.39%
     - 0.42%
     - 1.5%
     - sign-off on the 16 x 8 CTU workload
   * - ``md_engine``, from its M6 pins
     - 0.89%
     - 1.14%
     - 1.5%
     - sign-off of ``md_engine`` on the same workload
   * - both levels
     - 1.28%
     - 1.56%
     - 3%
     -
   * - ``carpo_md_lanes4``, from its M7 pins
     - 0.55%
     - 0.41%
     - 1.5%
     - sign-off in ``make signoff-lanes4``
   * - ``md_engine_lanes4``, from its M6 pins
     - 0.92%
     - 0.96%
     - 1.5%
     - the same run

The worst top drop on VSS is at the engine clock root buffer near the west
edge (x = 1.5 um, y = 87.8 um), and on VDD at a core clock buffer in the east
strip. Both levels take SRAM power as the specification gives it, so these
figures are estimates. The chip's drop up to our M7 pins is not part of
them, and the specification gives it no share of the 3%.

On the sustained workload at TT the block draws 77.9 mW, averaged over the
whole workload run (sign-off of ``carpo_md`` on the 16 x 8 CTU pictures,
sign-off record). Of this, 69.2 mW is counted in the macros, with each
engine at the 14.9 mW of its own sign-off run and the two top SRAMs at what their Liberty and the specification
state. The activity comes from a simulation without cell delays, so glitch
power is left out. The figure is an estimate because the SRAM power is.

The drop and power figures above were taken with the engine from before the
neighbour stage. The layout of this RTL (``make signoff`` at ``a3780fb``)
reads 84.3 mW for the block with each engine at 16.3 mW of its own run,
and IR drop of 1.48% at the top and 1.11% in the engine, worst rail, inside
the shares of 1.5%.

Routing layers
--------------

Signals use M2 to M7 at the top and M2 to M6 inside the engines. M1 carries
only rails. The only layer free over the engines is M7, which is vertical, so
the nets that cross the block from west to east run through the channel
between engines 1 and 2. The SRAMs block M1 to M4, and the top crosses them on
M5 and above. Sign-off's routing check found no net above M7.

The abstract obstructs M1 to M7 over the whole outline, so the chip can route
over the block only on M8 and M9. Signal pins are on M4 and M6 at the west and
east edges, and supply pins on M7.

Scan and test
-------------

The block has 20 scan chains. Chains 0 to 3 belong to the top and hold 672 to
673 flops each. Chain 4 + 4e + j is chain j of engine e. Each engine has the
four chains that the interface fixes, balanced to within one flop, so its
3,689 flops make chains of 923 or 922. In the speed grade 3,802 flops make chains
of 951 or 950 (``make engine-synth`` at ``e27a5b9``, with ``PART=lanes4`` for
the speed grade). Reset synchronizer and divider flops are not on any chain.

To shift, the tester sets ``test_mode`` and ``scan_en`` to 1 and holds
``clk_core`` low. Every flop, clock gate and SRAM then runs on ``scan_clk``
(100 MHz, asynchronous to ``clk_core``), which enters beside ``clk_core``. In
shift all ports have 3,000 ps each way from the mean ``scan_clk`` arrival,
which is 30% of the scan period. The tester holds the functional pins steady
and the resets inactive while shifting.

Every scan flop is an SDFH, whose only output inverts, so a chain with an odd
number of flops returns its data inverted. The scan flush (``make levels``)
shifts 64 bits more than the longest chain through each of the 20 chains of
the final netlists and prints a table of each chain's length and parity. It
passed on the release 1.1 netlists with 835 bits (step ``levels``).

.. list-table:: Shift timing, ECO database (sign-off)
   :header-rows: 1

   * - figure
     - SS
     - TT
     - FF
   * - worst hold slack in shift (ps)
     - +17.1
     - +15.8
     - +2.5
   * - mean ``scan_clk`` arrival at the port registers (ps)
     - 312.5
     - 237.2
     - 196.1

The worst shift hold at FF is the memory arbiter's ``line_ce`` register into
the line-buffer SRAM, a path that func times too; at SS it is a chain step
inside the distributor's queue. With
``test_mode`` = 1 and ``scan_en`` = 0 (capture) the functional behaviour is not
specified, and no test patterns have been generated for the block.

Engine pipeline
---------------

Each engine prices a candidate in two parts. The binarizer lists the
candidate's own bins straight from the head of the engine FIFO. These are
the context-coded bins that do not depend on the neighbours (at most 7), and
the residual bits and own bypass bins as a base rate. The rate lanes price
them as soon as the engine control reaches the candidate's CU in coding
order, which it does once the CU before has taken its last candidate. That
CU may still be in the pipeline at this point.

Priced candidates then wait in a short queue in the neighbour stage
(``md_neighbour_rate``), which holds two candidates at 2 lanes and three
at 4. A CU's neighbour values are loaded into the stage once the CU before
has settled, because only that CU can still change a unit that the CU
reads. Two stages add the bins that depend on the neighbours (split and skip
flags, motion-difference flags and the MPM flag), and the cost and settle
stages follow. From the settle of one CU to the settle of the next there
are 6 core cycles: the load, two neighbour stages, two cost stages and the
settle.

Crossing CUs and the ends of CTUs are queued in CU order behind the CU
before them, so the engine control does not wait for them. The pricing copy
for the next CTU is asked for once the CTU's candidates have left the
neighbour stage, and the next CTU takes candidates while the last CUs of
this one settle. The update walk and the line-buffer write-back of a CTU
start once it has settled.

A CU that wins writes its units into the mode map in the background while
the next CUs are fetched. A second CU that wins during that write waits in
a second entry, and fetches read through both entries, so the next CU's
neighbour values need not wait. Only a winning CU that settles while both
entries are taken holds the next load.

The update walk applies up to two bins per core cycle. A leaf's next bin
goes in the same cycle when it lies in the same context word and updates a
different state, so an AMVP leaf with the most bins takes 8 cycles for its
12 bins. Its finder looks up the next final CUs and keeps up to two ready
ahead of the bins. It steps over an outside node in a cycle and goes from a
crossing node straight to the shallowest inside node at its corner, whose
unit it reads in the same cycle, so in a row one unit high, where most nodes
cross the bottom edge, it loses few cycles between CUs. Its mode-map reads
go ahead of the mode-map writes, also in the idle last cycle of a neighbour
fetch and while the line-buffer write-back passes a unit on, and wait only
for a write into the walked CTU's own half. The context unit takes its next
command in the last cycle of a walk or copy. A snapshot write gives way to
the next CTU's context copy at any of its bursts, holds its next burst while
that copy is about to be asked for, and in the last row also gives way to
the walk and holds while the CU walk steps over CUs that take no candidates.
The CARPO-MD specification gives the exact rules in sections Data flow,
Neighbour units of a CU and Contexts across CTUs and rows.

Latency
-------

The requirement is 32 core cycles (35.6 ns) from the ``clk_half`` edge that
takes the beat holding a CU's last candidate to the ``clk_qtr`` edge that
raises ``dec_valid`` with its record, without contention. That means one
engine active, ``dec_ready`` high, and that engine's candidates at no more
than its rated input, one per 8 core cycles at ``LANES`` = 2 and one per 4 at
``LANES`` = 4. With contention there is no bound, because records of other
engines take turns at the collector and a low ``dec_ready`` holds all records.

Two more rates limit the inputs for which any engine could hold the bound.
The decision port carries one record per ``clk_qtr`` cycle (4 core cycles),
and every CU at least partly inside the picture has a record, crossing
parents included. The update walk applies up to two bins per core cycle, and
the walk of CTU c must end before CTU c + 2 is priced. Some inputs need more
time for their records or walks than their candidates give. For example, a
256 x 8 picture of one candidate per CU has 8 inside 8x8 CUs per CTU, which
send 15 records with their crossing parents (60 core cycles of the port),
while the 8 candidates take only 32 core cycles at 4 lanes. The testbench
reports such inputs and does not judge them. An input that needs exactly the
time its candidates give is judged, such as one most-bins candidate per CU
in 256 x 8 at 2 lanes, whose walk of up to 96 bins takes 64 core cycles, as
many as its candidates. The bench judges every input at 2 lanes and all but
four at 4, the pictures one unit high (256 x 8 and 3840 x 8) with one
candidate per CU, or one or two of the ordinary mix, at exactly the rated
input. The CARPO-MD specification works out each of them in section Latency
and throughput.

The bench's latency run plays 35 inputs, each on one engine with
``dec_ready`` high (CARPO-MD testbench, section Latency). The table gives
the figures that decide the verdict.

.. list-table:: Worst latency in core cycles (``make check-lanes`` on the RTL at ``e27a5b9``)
   :header-rows: 1

   * - input
     - 2 lanes
     - 4 lanes
   * - 64 x 64, one candidate per CU of the ordinary mix, at exactly the rated
       input
     - 26
     - **74**, missed
   * - 256 x 64, one candidate per CU of the ordinary mix, the same
     - 30
     - **70**, missed
   * - 3840 x 8, one candidate per CU of the ordinary mix, the same
     - **64**, missed
     - 70, not judged
   * - 256 x 8, one candidate per CU of the ordinary mix, the same
     - 28
     - 68, not judged
   * - 256 x 8, one or two candidates per CU of the ordinary mix, the same
     - 28
     - 64, not judged
   * - 256 x 8, one most-bins candidate per CU, at exactly the rated input
     - **48**, missed
     - 78, not judged
   * - 256 x 8, two and three most-bins candidates per CU, at exactly the
       rated input
     - 28 and 20
     - **50**, missed, and 24
   * - 256 x 8, one most-bins candidate per CU, each one to four rated times
       after the one before
     - 26
     - 30
   * - every other judged input, worst
     - 28
     - 28

``carpo_md`` (2 lanes) misses the bound on 2 of its 35 judged inputs. One
candidate per CU of the ordinary mix across the 60 CTUs of a 3840 x 8 row
reads 64 core cycles. Once its candidates queue, the engine needs about 65
core cycles for a CTU against the 64 that the input gives: after each CU
whose neighbour lies in the CU before, the intake waits 3 or 4 cycles for
room in the neighbour stage's queue, the CU walk steps over the CTU's 21
crossing and outside CUs one a cycle, and the change of CTU costs about 6
cycles. Every CTU therefore starts a little later than the one before, and
the four CTUs of a 256 x 8 row mostly end before the latency passes the
bound. One most-bins candidate per CU in 256 x 8 reads 48. Its update walk
needs exactly the 64 core cycles that the CTU's candidates give, but it
starts only once the CTU has settled, so it ends after the next CTU has been
priced and the copy for the CTU after that waits for it.

``carpo_md_lanes4`` (4 lanes) misses it on 3 of its 31 judged inputs. With
one candidate per CU in full CTUs (74 core cycles in 64 x 64, 70 in
256 x 64), each of the 85 CUs gets 4 core cycles, while the loop from one
settle to the next takes 6 wherever a neighbour of the CU lies in the CU
before, so the queue grows until ``cand_ready`` holds the sender, and in
256 x 64 a winning 64x64 CU's write of 16 units adds to it. The port needs
all 340 core cycles of that input for the 85 records, so a shorter loop
alone would leave no cycle to spare. Two most-bins candidates per CU in
256 x 8 read 50, for the same reason as one at 2 lanes. Every other input
that either part judges holds the bound, the worst at 30. These misses are
open items (``latency_rated_backlog``).

The reconstruction stage can schedule against 32 core cycles only for the
inputs that the latency run holds at its part's width. With CUs of one or
two candidates at the rated input it must allow for the misses above. No
input that the run does not play is claimed, and other draws of the same
kind of input can read higher than the one played. Over 16 more draws, one
candidate of the ordinary mix per CU in 256 x 8 read up to 40 at 2 lanes,
and one most-bins candidate per CU in 256 x 8, spaced one to four rated
times apart, up to 50 at 4 lanes.

Throughput rating
-----------------

A candidate holds the rate lanes for ``ceil(bins / LANES)`` core cycles, at
least one, where bins counts only its own context-coded bins. No candidate
has more than 7 (an AMVP candidate with a reference index above 0), so none
holds the lanes for more than 4 core cycles at 2 lanes or 2 at 4. With four
engines busy, the shared stream gives each engine one candidate per 4 core
cycles, so at both widths the stream sets the pace: 85 CUs x 32 candidates
x 4 = 10,880 core cycles per CTU per engine, plus the stream's stalls. A CU
waits for the settle of the CU before only in the neighbour stage, while its
candidates are priced, so with 32 candidates per CU that wait costs nothing.

The bench measures on two pictures of 16 x 8 CTUs, on which all four engines
are in flight for 44 of the 56 CTU gaps that it averages (CARPO-MD
specification, section Throughput measurement). The other 12 gaps have
fewer rows in flight and are shorter, so the mean over the 44 gaps is the
closer figure for a 4K row, which has four rows in flight for almost the
whole picture.

.. list-table:: Core cycles per CTU per engine, steady state (bench runs ``workload`` and ``maxbins`` on the RTL at ``e27a5b9``)
   :header-rows: 1

   * - stream
     - bins per candidate
     - ``carpo_md`` (2 lanes)
     - ``carpo_md_lanes4`` (4 lanes)
   * - sustained workload, mean of 56 gaps
     - mean 6.46; 2 bins 15.1%, 3 bins 4.9%, 5 bins 43.8%, 6 bins 6.2%,
       9 to 10 bins 3.1%, 11 bins 11.9%, 12 bins 12.1%, 13 bins 2.8%
     - 10,369
     - 10,094
   * - the same, mean of the 44 gaps with four rows in flight
     -
     - 10,978
     - 10,976
   * - every candidate at the most bins allowed, mean of 56 gaps
     - 12 for 75.3%, 13 for 24.7%, 7 of them own bins
     - 11,059
     - 10,121
   * - the same, mean of the 44 gaps with four rows in flight
     -
     - 11,069
     - 10,975

Both parts hold the goal of 13,600 core cycles per CTU per engine (10,880
plus 25%, under the 13,838 of a 4K120 CTU time) on both pictures, so both
are rated 4K120 on what was measured. No candidate holds the lanes longer
than a most-bins one (4 core cycles at 2 lanes and 2 at 4), so any other mix
of candidates needs no more lane time than the most-bins picture. We
therefore rate both parts 4K120 for any legal stream as well, but that step
is arithmetic and only the two pictures were measured.

Hand-off views
--------------

``make handoff`` writes the views of both levels from their ECO databases,
those of ``carpo_md`` to ``build/handoff/carpo_md`` and those of the engine to
``build/handoff/md_engine`` under the same names. The chip needs only the
``carpo_md`` set, except for a full netlist, which also takes the engine's.

.. list-table:: Views of ``carpo_md``
   :header-rows: 1

   * - view
     - file
     - how it is made
   * - GDS
     - ``carpo_md.gds``
     - the final GDS of the top's ECO database, with the engine's GDS from its
       own ECO database merged in. The SRAMs are empty cells.
   * - LEF
     - ``carpo_md.lef``
     - an abstract of the ECO database, M1 to M7 obstructed over the outline
   * - Liberty, SS
     - ``carpo_md_slow.lib``
     - a timing model written in a session with only the slow libraries loaded
       (the kit's SS cells, the engine's SS view and the typical-only SRAM
       views), on parasitics extracted from the routed database
   * - Liberty, FF
     - ``carpo_md_fast.lib``
     - the same in a separate session with the fast libraries
   * - netlist
     - ``carpo_md.v``
     - Verilog of the ECO database without fillers and taps. The engines and
       SRAMs are cells in it.
   * - SPEF
     - ``carpo_md_slow.spef``, ``carpo_md_fast.spef``
     - extracted in each corner's session with the kit's RC rules. The kit
       has one set of rules for all corners, so the two files hold the same
       values, as sign-off found (29.83 pF of wire capacitance at SS, TT and
       FF).
   * - SDC, func and shift
     - ``carpo_md.func.sdc``, ``carpo_md.shift.sdc``
     - each mode's constraints read on the ECO database in a separate
       session and written out. The port delays come out as fixed numbers
       against a register clock pin at the mean arrival.
   * - pin order
     - ``carpo_md.pins.csv``
     - each pin shape with its layer, edge and position (see Pins)

``make handoff`` only checks that each file has been written and is not
empty. No step reads the views back, and no chip-level timing has been run
with them. Note that the Liberty views have no timing arcs on the ports of
``clk_half`` and ``clk_qtr`` (``cand_*``, ``axi_*``, ``dec_*``). They carry
arcs against ``clk_core`` for ``sync_pulse``, ``rst_core_n`` and most scan
ports, the clock tree path of ``clk_core``, and arcs of ``clk_qtr_out``
against itself. OpenSTA's timing model writer makes no arc against a clock
that is generated inside the block. Until the views carry the missing arcs,
the chip must time the candidate, AXI and decision interfaces from the budgets
in Ports or from the netlist with its SPEF and SDC, as the flat timing of the
levels does. There is no TT Liberty view in the hand-off.

Speed grade
-----------

``carpo_md_lanes4`` is the same block with four rate lanes in each engine
(``md_engine_lanes4``). It has the same die, pins and pin order, port
budgets, clocks, supply straps, engine strips and SRAM places, so the chip
can take either part in the same place without any other change. ``make
PART=lanes4 check-pin-order`` compares its pin order file with that of
``carpo_md`` in the run reports, pin by pin (direction, use, layer, edge and
place).

Its views carry names of their own, so that both parts can stand in one chip
database. ``make PART=lanes4 handoff`` writes them to
``build/handoff/carpo_md_lanes4`` and ``build/handoff/md_engine_lanes4``,
with the file names, LEF macro, Liberty cell, netlist module and GDS cell
``carpo_md_lanes4`` and ``md_engine_lanes4``. The SRAMs keep the kit's
names in both.

The speed grade is not signed off. It misses the latency bound on three
inputs (section Latency), which are listed as an open item. In its layout
(``make signoff-lanes4`` at ``a3780fb``) both levels pass setup and hold
(+32.1 ps at SS and +9.5 ps at FF at the top) and flat timing passes at both
corners, but the top misses slew at one net: 347.3 ps at SS at the D pin of
the divider's ``div_qtr`` flop (limit 320), whose next-state gate drives
over 100 um of wire from the channel. Its static IR drop reads 1.53% on
VDD against the top's share of 1.5%, with the four-lane engines at 16.8 mW
each. Both misses are listed as open items.

The engine strip of 149.58 x 44.28 um is sized for the four-lane engine,
the larger of the two. Placed in it (``make signoff`` and ``make
signoff-lanes4`` at ``a3780fb``, floorplan check), the four-lane engine
fills the strip's core of 6,533 um2 to 64.7% and the two-lane engine to
62.7%, both inside the floorplan's 60% to 72%.

.. list-table:: What differs for the speed grade
   :header-rows: 1

   * - item
     - ``carpo_md``
     - ``carpo_md_lanes4``
   * - rate lanes per engine
     - 2
     - 4
   * - lane time of a most-bins candidate (7 own bins)
     - 4 core cycles
     - 2 core cycles
   * - candidates in the neighbour stage's queue
     - 2
     - 3
   * - rating (section Throughput rating)
     - 4K120 on both measured pictures, and for any legal stream by
       arithmetic
     - the same
   * - last candidate to decision, uncontended (bound 32 core cycles,
       section Latency)
     - missed on 2 of 35 judged inputs, one candidate per CU of the
       ordinary mix across a 3840 x 8 row (64 core cycles) and one
       most-bins candidate per CU in 256 x 8 (48), held by every other
       judged input (next worst 30)
     - missed on 3 of 31 judged inputs, one candidate per CU in full CTUs
       (74 in 64 x 64, 70 in 256 x 64) and two most-bins candidates per CU
       in 256 x 8 (50), held by every other judged input (next worst 30)
   * - engine flops and scan chains (``make engine-synth`` at ``e27a5b9``)
     - 3,689, four chains of 923 or 922
     - 3,802, four chains of 951 or 950
   * - engine cell area after synthesis, SRAMs included (``make
       engine-synth`` at ``69d5f2c``)
     - 3,801 um2 (3,347 at ``83a554e``)
     - 3,920 um2 (about 3,470 at ``83a554e``)
   * - placed utilization of the engine strip's core (``make signoff`` at
       ``a3780fb``, floorplan check)
     - 62.7%
     - 64.7%

Estimates and open items
------------------------

The kit's SRAM views are typical only, and the kit has no SRAM layout. These
figures rest on them, or on the engines' abstract views, and are estimates:

* the ``clk_core`` insertion of 335.8 ps at SS at the clock pins of the
  engines' context SRAMs, and hold at FF of +2.5 ps, flat and at the top,
  from the memory arbiter's ``line_ce`` register into the line-buffer SRAM.
  The SDCs derate SRAM delays by 10% each way to cover the missing corners.
  Flat setup (+8.5 ps at SS) is limited inside the engines, from a
  configuration register to the memory port's address register, with no
  SRAM on the path.
* the top's sign-off, which times the engines by their Liberty views.
  Flat timing is the check across the levels.
* the Liberty views of this hand-off, which were written with the same SRAM
  and engine views.
* power (84.3 mW at ``a3780fb``, and 77.9 mW in the tables of release 1.1)
  and both levels' IR drop, which take SRAM power as stated above.
* DRC and LVS, which see the SRAMs as empty cells.

The block fills 51.3% of its core after placement and 54.4% at the end,
counted flat (52.5% and 55.7% at four lanes, ``a3780fb``), against the
target of 54% that the project's level check holds to 50% to 58%. The die
is 41,770 um2, under its area goal of 41,790 um2 (CARPO-MD specification,
section Implementation targets).

The latency and throughput figures come from RTL simulation with SRAM models
that the project wrote, because the kit's models are missing or have wrong
ports. Sign-off compares their pins with the LEF, not their behaviour with a
vendor model.

No target of sign-off of ``carpo_md`` was open in release 1.2. The missing
Liberty arcs on the divided-clock ports are open for integration.

Figures of earlier layouts
~~~~~~~~~~~~~~~~~~~~~~~~~~

The layout of ``a3780fb`` has run, and its main figures are in the
introduction and in the README. The places below still give layout figures
of an earlier run, each marked in its section with that run.

.. list-table::
   :header-rows: 1

   * - section
     - figures
     - run
   * - Clock root
     - the clock arrival table, the insertion margin, the sink spreads,
       the 2,885 crossing pairs and their worst skews, the SS Liberty
       clock path of 302.7 ps
     - ``make flat-timing`` and sign-off of release 1.1
   * - Resets
     - recovery slack 1,011.2 ps at SS
     - sign-off of release 1.1
   * - Ports
     - the slack columns of the port budget table, and the ``clk_qtr_out``
       offsets of 3.5 and 2.8 ps
     - sign-off of release 1.1
   * - Power, supply and IR drop
     - the static IR drop table and its worst points, 77.9 mW on the
       workload and the engine's 14.9 mW, and the estimates from the
       layout of ``ace84e5``
     - the sign-off runs on the 16 x 8 CTU workload named there, with the
       engine before the neighbour stage, and run record "Latency repair:
       the neighbour stage"
   * - Routing layers
     - no net above M7
     - sign-off of release 1.1
   * - Scan and test
     - the scan flush of 835 bits and the shift timing table
     - ``make levels`` and sign-off of release 1.1
   * - Hand-off views
     - 29.83 pF of wire capacitance in the SPEF
     - sign-off of release 1.1
   * - Estimates and open items
     - the ``clk_core`` insertion of 335.8 ps, hold +2.5 ps and flat setup
       +8.5 ps
     - the runs of the sections above
