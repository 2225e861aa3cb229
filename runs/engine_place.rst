md_engine placement at 1,111 ps
================================

The first placement of the engine (scan flops swapped in, clock gate in the
netlist, slow and fast corners in repair, ideal clocks, 33 ps uncertainty and
5% derates) missed setup:

::

  detailed place report_wns   wns max -184.15
  detailed place report_tns   tns max -20083.19
  clk_core period_min = 1295.15 fmax = 772.11

All 235 failing endpoints started at two input ports, which the engine's port
budget (35% of the period from the top's registers) left with 389 ps:

::

  PATH -184.2 cfg_lambda[0] -> u_control.penalty[14]$_DFF_P_/D
  PATH -179.8 cfg_lambda[1] -> u_cost.product_high[24]$_DFFE_PP_/D
  PATH -175.3 cfg_lambda[0] -> u_cost.product_low[25]$_DFFE_PP_/D
  102 endpoints from cfg_w8 into u_control.motion_list, 64 into u_mem_port.mem_wdata

Register-to-register paths had +41 ps (``u_fifo.read_position`` through the
binarizer's first stage to ``u_binarizer.stage_info``, 25 cells). The picture
configuration is held for a whole picture, so we registered it at the
partition boundary together with the start pulse (one flop stage, no change in
behaviour; the bench gave the same figures).

.. list-table::
   :header-rows: 1

   * - run
     - setup WNS (ps)
     - setup TNS (ps)
     - hold violations before the tree
     - cells
     - utilization
   * - first placement
     - -184
     - -20,083
     - 64
     - 21,552
     - 68.3%
   * - configuration registered
     - +83
     - 0
     - 64
     - 21,5xx
     - 68%

The worst path after the fix is the same binarizer path, now at +83 ps. SLVT
is 11% of the cells. The four scan chains hold 770 and 771 flops, over the
plan's 700, because the engine has 3,083 flops against the 2,250 planned; the
interface fixes four chains per engine, so this stays open (see the README).
