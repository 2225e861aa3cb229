{
  "top": "md_engine",
  "files": [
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
    "rtl/engine/md_state_next.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.111,
      "target_ns": 1.111
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "carpo_md_tb",
    "files": [
      "rtl/lib/cm_clock_buffer.v",
      "rtl/lib/cm_clock_mux.v",
      "rtl/lib/cm_line_ram.v",
      "rtl/lib/cm_reset_sync.v",
      "rtl/lib/cm_snap_ram.v",
      "rtl/lib/cm_sync.v",
      "rtl/top/carpo_md.v",
      "rtl/top/cm_axi_regs.v",
      "rtl/top/cm_cand_rx.v",
      "rtl/top/cm_clock_gen.v",
      "rtl/top/cm_collector.v",
      "rtl/top/cm_dec_out.v",
      "rtl/top/cm_distributor.v",
      "rtl/top/cm_mem_arbiter.v",
      "rtl/top/cm_picture.v",
      "rtl/top/cm_scheduler.v",
      "tb/carpo_md_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "instance": "dut.u_engine0",
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=last_row",
      "+test=backpressure +seed=3",
      "+test=reset_core +seed=4",
      "+test=edge_narrow",
      "+test=malformed",
      "+test=deep"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/carpo_md.py",
  "macros": [
    "fakeregfile_64x64",
    "fakeram7_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/md_engine/config.mk",
    "sdc": [
      "flow/md_engine/func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
