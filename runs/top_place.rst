carpo_md placement at 1,111 ps
==============================

The top was placed with the four engines as macros, each timed by the Liberty
view written from the placed engine (``make engine-views``, one session a
corner), so every top figure that rests on the engines or the SRAMs is an
estimate. Ideal clocks, placement parasitics, 3% uncertainty, 5% derates and
10% on the SRAMs, slow and fast corners in repair.

::

  detailed place report_wns         wns max 0.00
  detailed place report_worst_slack worst slack max 34.99
  hold violation count 0
  clk_core period_min = 1076.01 fmax = 929.36
  clk_half period_min = 1470.57 fmax = 680.01

The worst path is in the shared-memory arbiter (``u_mem_arbiter.owner`` to
``u_mem_arbiter.ram_addr``, +35 ps); the next is the receive queue's room flag
to ``cand_ready`` across ``clk_core`` and ``clk_half``.

.. list-table::
   :header-rows: 1

   * - item
     - figure
   * - cells (own)
     - 14,157 (RVT 12,304, LVT 1,499, SLVT 354)
   * - utilization, flattened, of the core
     - 52.9% of 35,683 um2
   * - outline
     - 207.36 x 172.80 um, 1.200 : 1
   * - west strip, east strip
     - 25.0 um, 54.9 um
   * - channel between engines 1 and 2
     - 7.73 um, 20 rows
   * - scan
     - 2,689 flops in four chains of 672 and 673

The floorplan check (``make check-floorplan-top``) passes every item: macro
halos, SRAM orientation with pins towards the engines, pin sides and the middle
of each edge for candidates and decisions, the engine stack, the strips, the
channel, the grid layers and the chains. The engines are all R0: mirrored north
engines could not keep their M4 and M6 pins on the top's tracks.

Not run yet at the top: clock tree, routing, the full sign-off.
