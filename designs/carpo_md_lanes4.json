{
  "top": "carpo_md_lanes4",
  "files": [
    "rtl/lib/cm_clock_buffer.v",
    "rtl/lib/cm_clock_mux.v",
    "rtl/lib/cm_line_ram.v",
    "rtl/lib/cm_reset_sync.v",
    "rtl/lib/cm_snap_ram.v",
    "rtl/lib/cm_sync.v",
    "rtl/lib/md_clock_gate.v",
    "rtl/engine/md_bin_cost.v",
    "rtl/engine/md_binarizer.v",
    "rtl/engine/md_context.v",
    "rtl/engine/md_cost.v",
    "rtl/engine/md_ctx_ram.v",
    "rtl/engine/md_engine.v",
    "rtl/engine/md_engine_control.v",
    "rtl/engine/md_engine_fifo.v",
    "rtl/engine/md_map_ram.v",
    "rtl/engine/md_mem_port.v",
    "rtl/engine/md_neighbour_rate.v",
    "rtl/engine/md_rate.v",
    "rtl/engine/md_settle.v",
    "rtl/engine/md_state_next.v",
    "rtl/top/carpo_md.v",
    "rtl/top/cm_axi_regs.v",
    "rtl/top/cm_cand_rx.v",
    "rtl/top/cm_clock_gen.v",
    "rtl/top/cm_collector.v",
    "rtl/top/cm_dec_out.v",
    "rtl/top/cm_distributor.v",
    "rtl/top/cm_mem_arbiter.v",
    "rtl/top/cm_picture.v",
    "rtl/top/cm_scheduler.v"
  ],
  "inc": [],
  "defines": {
    "CARPO_LANES": "4",
    "CARPO_LANES4": "1"
  },
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "scan_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_half_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_qtr_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "carpo_md_tb",
    "files": [
      "tests/benches/carpo_md_lanes4_adapter.v",
      "tb/carpo_md_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=backpressure +seed=3",
      "+test=reset_core +seed=4",
      "+test=reset_half +seed=5",
      "+test=reset_qtr +seed=6",
      "+test=sync +seed=7 +scan_period_ns=10",
      "+test=edge_narrow",
      "+test=axi",
      "+test=malformed",
      "+test=deep",
      "+test=maxbins"
    ],
    "instance": "dut.u_lanes4"
  },
  "spec": "doc/spec.rst",
  "model": "model/carpo_md.py",
  "macros": [
    "fakeregfile_64x64",
    "fakeram7_128x64",
    "fakeram_256x128",
    "fakeram7_64x256",
    "md_engine_lanes4"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/carpo_md_lanes4/config.mk",
    "sdc": [
      "flow/carpo_md/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_maxbins_ctu_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
