Hold and slew on the top's extracted wires
==========================================

``make signoff`` at ``82c695d``, run from a clean checkout on two machines,
failed the released top on two items that no pending row covers::

    carpo_md:electrical:slew/func/SS: 3 pins over; worst hold4590/A 0.3491 ns (at most 0.32), _23589_/A 0.3481 ns (at most 0.32)
    carpo_md:slack:hold/func/FF: -0.002657 ns (at least 0), u_picture.cand_count_export[17]$_SDFFCE_PN0P_/QN to u_axi_regs.cand_count_shadow[17]$_DFF_P_/D; 11 of 6666 endpoints miss, by 0.01433 ns in all

The shift mode read the same slew. The hold miss is the one of the run at
``231e94b`` (run record "Core floor, gate balance and chain links in func").
The slew miss is new at ``82c695d``. Both parts were laid out again from
clean clones of ``83a554e``, the released part at the default of eight
threads (``make signoff``) and the four-lane part at seven beside it
(``THREADS=7 make signoff-lanes4``). The RTL and every stage before the
top's ECO are unchanged, and the released top came out of routing as in
the failing run: the same congestion report, and the ECO's first session
read the same worst hold endpoint.

Slew at the reset synchronizer's output
---------------------------------------

The ECO moves the two flops of the ``clk_qtr`` reset synchronizer beside
their clock leaf, which at two lanes stands at x = 140.6 um. Routing had
left them at x = 34 um, beside the output's two loads::

    u_rst_sync_qtr.rst_sync_out$_DFF_PN0_ DFFASRHQNx1_ASAP7_75t_R (34.6, 87.2)
    hold4590 HB4xp67_ASAP7_75t_R (49.3, 86.9)   A on u_qtr_in_reset_core.d
    _23589_ INVx1_ASAP7_75t_R (67.3, 86.4)      A on u_qtr_in_reset_core.d
    clkbuf_4_9_0_clkbuf_root_qtr_net BUFx12_ASAP7_75t_SL (140.6, 86.1)

After the move the flop's x1 output drove 73 to 91 um of wire. The ECO's
slew step reads the wires as routed, so it never saw the net, since a moved
cell has no wire at its new place until the ECO's route. The four-lane top
already put a BUFx4 beside the flop on its output and two on its reset
(``TOP_SYNC_BUFFER``), after sign-off read 335 ps there. The ECO now does
so in both parts, and that setting is gone.

Func hold at FF
---------------

The crossings from ``u_picture``'s ``clk_core`` export registers into
``u_axi_regs``' ``clk_half`` shadow registers left the hold sessions before
routing over their 10 ps margin on estimated wires, and routing took that
away. The top's ECO now repairs func hold at FF on the extracted wires. A
session of its own with the fast corner alone (``eco_hold.tcl``) lists
every func endpoint under ``TOP_ECO_HOLD_MARGIN`` (10 ps) and tries HB1 to
HB4 in front of each until it is over the margin. It has to be a session of
its own, because with several corners loaded the divided clocks take the
slow corner's latency up to their divider. The ECO then puts the chosen
cell beside each endpoint, unless setup there has less than 60 ps at SS
(``TOP_ECO_HOLD_SETUP``)::

    worst slack min -3.88
    [INFO FLW-0150] 116 func endpoints under 10 ps at the fast corner
    worst slack min 10.10

The 116 endpoints are 93 shadow registers and two address registers of
``u_axi_regs``, and 21 decision registers of ``u_dec_out``. They took 104
HB1 and 12 HB2. Setup at those endpoints stayed at 639.7 ps or more at SS.
At four lanes the same session read +10.8 ps and listed nothing.

The SLVT swap of ``c42a4d6`` now comes ahead of the slew sizing, so that
the sizing judges the cells that stay. At two lanes it moved 38 cells.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - ``carpo_md`` at ``82c695d``
     - ``carpo_md`` at ``83a554e``
     - ``carpo_md_lanes4`` at ``83a554e``
   * - verdict
     - FAIL (slack, electrical)
     - OPEN, 23 passed (latency rows only)
     - OPEN, 23 passed (latency rows only)
   * - setup at SS
     - not given
     - +80.6 ps
     - +34.7 ps
   * - hold, func
     - -2.7 ps FF (11 endpoints)
     - +15.0 ps FF, +20.9 ps TT, +29.6 ps SS
     - +9.6 ps FF, +23.9 ps TT, +28.1 ps SS
   * - hold, shift
     -
     - +15.8 ps FF
     - +9.6 ps FF
   * - worst slew at SS (limit 320 ps)
     - 349.1 ps, 3 pins over
     - 287.0 ps
     - 280.2 ps
   * - power on the workload, TT
     -
     - 79.1 mW
     - 81.3 mW
   * - flat timing, SS
     -
     - PASS: spread 72.2 ps, insertion 341.5 ps, setup +6.6, hold +29.6
     - PASS: spread 76.0 ps, insertion 338.0 ps, setup +32.7, hold +28.1
   * - flat timing, FF
     -
     - PASS: hold +5.4 ps, spread 47.5 ps
     - PASS: hold +6.9 ps, spread 46.7 ps

The engines are as before: ``md_engine`` OPEN with 22 passed (setup +6.6 ps
at SS, hold +3.1 ps at FF) and ``md_engine_lanes4`` OPEN with 23 passed
(+18.8 and +6.9 ps), both on the listed latency rows alone. The released
top's setup rose from +9.5 ps at ``231e94b`` to +80.6 ps, through the swap.
Its worst setup path now runs from ``u_rst_sync_core.rst_sync_timed`` into
the collector's FIFO, and its worst func hold at FF from
``u_picture.cand_count_export[23]`` into its shadow register, behind the
ECO's HB1.

The four-lane top's ECO listed no hold cell and sized no more than before,
and its sign-off figures, pictures and power equal those of the run at
``231e94b`` with the ECO of ``c42a4d6``.

Every own check passed in both runs: hand-off, checks and their faults,
divider tables on the netlist, floorplan, levels and the scan flush through
all 20 chains, and at four lanes the pin order against the released block.
SLVT took 8.7% of 112,064 cells at two lanes and 8.8% of 113,191 at four,
and utilization 57.5% and 57.9%. IR drop was 0.44% and 0.66% on the worst
rail, and DRC showed only the stock block's classes (32,718 and 34,048
lines of markers).

A third run, ``THREADS=7 make signoff`` from a clean clone of ``1f4b5c2``
(the same flow, records only since), gave the released part the same
figures at every level, 14 of 14 own steps passing, so the result does not
rest on the thread count.

Not run: gate-level simulation with delays, and chip-level timing.
