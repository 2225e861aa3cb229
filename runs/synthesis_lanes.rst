First synthesis and the choice of LANES
=======================================

We counted cells at the first synthesis of each level to set ``LANES``, the
number of rate lanes per engine, which is the design's only size knob. The
plan expected about 10,500 cells per engine, 8,000 at the top and about 50,000
in all.

Yosys with ABC on the ASAP7 RVT slow-corner Liberty, engines and SRAMs as
black boxes at the top (counts include the two SRAMs and the clock gate of an
engine):

.. list-table::
   :header-rows: 1

   * - LANES
     - md_engine
     - carpo_md (own cells)
     - total (4 engines and top)
   * - 2
     - 17,445
     - 12,184
     - 81,964
   * - 4
     - 17,876
     - 12,184
     - 83,688
   * - 6
     - 18,469
     - 12,184
     - 86,060

Every value overshoots 50,000 by more than 60%, so we set ``LANES = 2``, the
value nearest to it, and neither padded nor cut any function. The engine is
larger than planned mainly because of its control (neighbour units, motion
lists and the mode-map job, about 4,200 cells), the two-stage 16 x 22 bit cost
multiplier (2,600), the context unit with its eight-wide QP initialization
(2,500), the quad-tree settle (2,200) and the FIFO (1,700). The top is larger
because every load-enabled flop of the kit needs a mux; the candidate path
alone holds about 1,300 flops.

The flow's own synthesis (``make engine-synth``, SYNTH_ARGS ``-noabc``, no
adder map, RVT LVT SLVT) gives 21,529 cells and 3,257 um2 for the engine at
``LANES = 2`` and 13,773 cells for the top, so about 100,000 cells in all. The
engine strip and the top outline were sized from these figures (engine strip
127.2 x 41.0 um, top die 207.4 x 172.8 um).

At ``LANES = 2`` the sustained workload still meets the throughput goal
(``ctu_cycles`` 11,242 against 13,600) and the latency run gives 30 core
cycles against 32, because a candidate occupies the lanes only for
``ceil(bins / LANES)`` cycles.
