Core floor, gate balance and chain links in func
================================================

The layouts at ``bbf9232`` and ``aaa9758`` left three misses outside the
latency rows: flat timing's ``clk_core`` spread (98.5 ps at two lanes and
85.2 ps at four, limit 80), the released part's ``clk_core`` insertion
(363.3 ps, limit 350), and the four-lane top's func hold on ten chain links
(-5.8 ps at SS). The flow at ``231e94b`` changes three things, and both parts
were laid out again from clean clones of that commit, side by side on 15
cores at seven threads each (``THREADS=7 make signoff`` and ``THREADS=7 make
signoff-lanes4``). The RTL is unchanged.

Causes and fixes
----------------

The released engine's latest sinks were the registers behind one leaf clock
gate, ``u_gate.u_icg_leaf166``, whose clock pin came at 332 ps flat against
a median of about 280 ps. Its leaf buffer drove 25 fF of wire. The four-lane
engine already had its ECO move every gate more than 8 ps from the median
to a nearby leaf net (``ENGINE_GATE_BALANCE``), and the released engine now
does the same. Its ECO moved that gate from 222.7 to 175.9 ps (estimated,
from the engine's pin) along with the other late ones::

    [INFO FLW-0092] 238 clock gates from 162.4 to 222.7 ps at SS, median 174.4; 59 leaf nets, 0.26 ps/um
    [INFO FLW-0093] u_gate.u_icg_leaf166 from clknet_leaf_50_clk_core (222.7 ps) to clknet_leaf_47_clk_core (175.9 ps estimated)

At the top, the earliest ``clk_core`` registers were the distributor's, at
264.9 ps (two lanes) and 250.8 ps (four lanes) flat, against the engines'
latest sinks at 363 and 336 ps. The core floor stood 70 ps under
``clk_qtr``'s mean and the ECO left leaves up to 15 ps under the routed
floor. The floor now stands 55 ps under that mean (``TOP_CLOCK_QTR_LEAD``)
and the ECO raises leaves more than 8 ps under it (``TOP_ECO_FLOOR_SLACK``).

The ten chain links into ``u_axi_regs`` had passed the last hold session at
SS by 11.8 ps on estimated wires. The func sessions now put an HB1 in front
of every SI pin under 30 ps (``LINK_HOLD_MARGIN``). Chain links carry only
shift data, where setup has over 5 ns to spare. The session at FF took
most of them:

.. list-table:: Link cells of the func sessions
   :header-rows: 1

   * - session
     - 2 lanes
     - 4 lanes
   * - flow at FF, two rounds
     - 1,886 + 246
     - 2,137 + 212
   * - flow at SS
     - 0
     - 0
   * - worst hold after the last session, SS
     - +19.6 ps
     - +43.3 ps
   * - worst setup after the last session, SS (estimate)
     - +40.4 ps
     - +19.7 ps

The four-lane top then missed setup at SS by 0.8 ps on two paths from
``u_cand_rx.in_ready`` into the distributor, in sign-off and in flat timing
alike. Its ECO was run again at ``c42a4d6``, which puts the logic cells of
every path under 10 ps on the extracted wires into SLVT. The flavors share
footprint and pins, so no wire changes, and hold delay cells keep their
flavor. It swapped 24 cells. That ECO and the top's sign-off ran on the
routed top of ``231e94b``, in its clone at ``7ea90fa``, with the tree
step's hold script of ``231e94b``. The later form of that script
(``88b570d``) wrote byte-identical databases in two sessions run with both.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - ``md_engine``
     - ``md_engine_lanes4``
     - ``carpo_md``
     - ``carpo_md_lanes4`` (ECO of ``c42a4d6``)
   * - verdict
     - OPEN, 22 passed
     - OPEN, 23 passed
     - FAIL (slack), 22 passed
     - OPEN, 23 passed (latency rows only)
   * - setup at SS
     - +6.6 ps
     - +18.8 ps
     - +9.5 ps
     - +34.7 ps (-0.8 before the swap)
   * - hold, worst
     - +3.1 ps FF
     - +6.9 ps FF
     - -2.5 ps FF func (+1.4 TT, +4.8 SS), +15.2 ps FF shift
     - +9.6 ps FF (func and shift), +28.1 ps SS
   * - power on the workload, TT
     - 15.05 mW
     - 15.60 mW
     - 79.1 mW
     - 81.3 mW
   * - flat timing, SS
     -
     -
     - PASS: spread 72.2 ps, insertion 341.5 ps, setup +6.6, hold +4.8
     - PASS: spread 76.0 ps, insertion 338.0 ps, setup +32.7, hold +28.1
   * - flat timing, FF
     -
     -
     - FAIL: hold -2.5 ps; spread 47.5 ps
     - PASS: hold +6.9 ps, spread 46.7 ps

The engines' verdicts are open on the listed latency rows alone. The
released top's hold miss is on functional paths of the same crossing as the
chain links, from ``clk_core`` export registers into ``clk_half`` shadow
registers::

    fail hold/func/FF: -0.00253 ns (at least 0), u_picture.cand_count_export[17]$_SDFFCE_PN0P_/QN to u_axi_regs.cand_count_shadow[17]$_DFF_P_/D; 11 of 6666 endpoints miss, by 0.01342 ns in all

At ``bbf9232`` the worst func hold at FF was +0.4 ps on the same kind of
path. Which of the changes at ``231e94b`` took the rest was not traced, and
the top's ECO repairs no hold on the extracted wires, which is the next
step. The lock does not take a pending row for the top's slack, so the miss
stands here and in the README. The released top's setup at SS fell from
+53.6 to +9.5 ps, on the path from ``u_cand_rx.in_valid`` into the
distributor.

Every other own check passed for the released part: hand-off, checks and
their faults, divider tables on the netlist, floorplan, levels (SLVT 8.7% of
111,945 cells, utilization 57.5%) and the scan flush through all 20 chains.
For the four-lane part, hand-off, levels (SLVT 8.8% of 113,191 cells,
utilization 57.9%, scan flush through all 20 chains) and flat timing were
run again on the ECO of ``c42a4d6`` and passed. The other own checks
(checks and their faults, pin order, divider tables on the netlist,
floorplan) passed on the ECO of ``231e94b`` and were not run again, since
the swap changes cell flavors alone.

Not run: gate-level simulation with delays, chip-level timing, and the
released part's ECO with the setup swap of ``c42a4d6``.
