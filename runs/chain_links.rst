Chain links apart from functional loads
=======================================

The layouts at ``bf72c5d`` missed the tops' setup on paths from the divider's
count flops through hold cells that the repair of the divider's data had put
on shared logic (run record "Divider outputs out of hold repair"). The flow
at ``99d31e5`` moves that data behind delay cells of its own and gives the
released top the speed grade's ECO settings, and ``aaa9758`` adds a last hold
session at the slow corner with the flow's SDC. Both parts were laid out
again from clean clones, side by side on 15 cores at seven threads each
(``THREADS=7 make signoff`` and ``THREADS=7 make signoff-lanes4``).

Divider data
------------

The tree step now puts each divider net's data loads behind three delay
cells (FLW-0138), and hold repair leaves the divider nets and their gates
alone (FLW-0136). After the four hold sessions the placement estimate of
func setup at SS read +63.7 ps at four lanes, where the same point at
``bf72c5d`` gave -56.2 ps on the shared OR gate.

Chain links
-----------

At two lanes the same point read -70.0 ps. The worst path ran from the
``clk_half`` register ``u_cand_rx.in_valid`` through three HB4 hold cells
into the distributor's enable, which fans out to 39 loads::

    u_cand_rx.in_valid$_DFF_P_/QN   442.9
    hold4725/Y (HB4xp67)            573.5
    hold4343/Y (HB4xp67)            695.3
    hold3781/Y (HB4xp67)            840.2
    _18238_/Y (NOR3x1)              918.4
    ...
    u_distributor.queue_data[0][111]/D   1417.9   slack -70.0

The net behind ``hold3781`` drives the NOR gate and
``u_distributor.bus_data[14]/SI``, the next flop of its scan chain, which is
clocked by ``clk_core``. In shift, ``scan_clk`` reaches the ``clk_half``
tree without the divider's delay, so that link misses hold by some 65 ps,
and the shift sessions put its delay at the driver, in front of the
functional load as well. We stopped the released part's run in detailed
routing and gave each shift session a step before its repair: a chain link
that shares its net with other loads and is under the margin gets an HB1
cell of its own in front of its SI pin, so that the repair delays the link
alone (``bbf9232``). On the same tree step:

.. list-table::
   :header-rows: 1

   * - after the four sessions, 2 lanes
     - ``aaa9758``
     - ``bbf9232``
   * - func setup at SS, placement estimate
     - -70.0 ps
     - +67.8 ps
   * - shift at SS: link cells, hold buffers
     - none, 574
     - 146, 502
   * - shift at FF: link cells, hold buffers
     - none, 1,749
     - 1,032, 938
   * - func hold at SS after the last session
     - +13.6 ps
     - +13.1 ps

The released part was then laid out again from its tree step at
``bbf9232``. The four-lane part went on at ``aaa9758``, whose estimate
had passed, so its top has no link cells.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - ``md_engine``
     - ``md_engine_lanes4``
     - ``carpo_md`` (``bbf9232``)
     - ``carpo_md_lanes4`` (``aaa9758``)
   * - verdict
     - OPEN, 22 passed
     - OPEN, 23 passed
     - OPEN, 23 passed
     - FAIL (slack), 22 passed
   * - setup at SS
     - +6.4 ps
     - +18.8 ps
     - +53.6 ps
     - +39.6 ps
   * - hold, worst
     - +8.8 ps FF
     - +6.9 ps FF
     - +0.4 ps FF (func), +4.9 ps FF (shift)
     - -5.8 ps SS, -2.4 TT, -2.0 FF (func)
   * - slew
     - under 320 ps
     - under 320 ps
     - under 320 ps at every corner
     - under 320 ps at every corner
   * - IR drop, worst rail
     - 0.77%
     - 1.38%
     - 0.44%
     - 0.66%
   * - power on the workload, TT
     - 15.05 mW
     - 15.60 mW
     - 79.5 mW
     - 81.3 mW
   * - flat timing, SS
     -
     -
     - FAIL: ``clk_core`` spread 98.5 ps, insertion 363.3 ps; setup +6.4,
       hold +4.6 ps
     - FAIL: hold -5.8 ps, ``clk_core`` spread 85.2 ps; setup +32.7 ps,
       insertion 336.0 ps

Every other own check passed for both parts: hand-off, checks and their
faults, divider tables on RTL and netlist, floorplan, levels (SLVT 8.8% and
8.9%, utilization 57.3% and 57.7%) and the scan flush through all 20 chains.
The released part's ECO routed at the first attempt; the four-lane top's
stopped three times on DRT-1231 and routed at the fourth, which took 80
minutes of the run.

The released top passes every sign-off check but those of the latency run.
The four-lane top misses func hold on chain links in the other direction,
from ``clk_core`` export registers into ``clk_half`` shadow registers::

    fail hold/func/SS: -0.00583 ns, u_picture.err_count_export[5]$_SDFFCE_PN0P_/QN to u_axi_regs.err_count_shadow[8]$_DFF_P_/SI; 10 of 6666 endpoints miss

The last session at SS had met them by 11.8 ps on estimated wires; routing
took that away. Giving those links more margin in func, like the shift
margin, is the next step, with flat timing's ``clk_core`` spread, which
needs the engine's tree tightened as well (its own clock gates and
registers spread from 275 to 363 ps at SS, and the top's registers start at
265 ps).

Not run: a layout of the four-lane part with the link cells, gate-level
simulation with delays, and chip-level timing. The four-lane sign-off ran
the latency run of ``aaa9758`` with its 12 inputs; the 29-input run was
played on that part by ``signoff run --only design,bench`` (run record
"Latency of few-candidate CUs").
