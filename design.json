{
  "top": "nhr_top",
  "files": [
    "rtl/common/nhr_pkg.sv",
    "rtl/common/nhr_clock_gate.sv",
    "rtl/common/nhr_clock_mux.sv",
    "rtl/common/nhr_sram_256x128.sv",
    "rtl/common/nhr_sram_256x64.sv",
    "rtl/common/nhr_sync.sv",
    "rtl/slice/nhr_backptr_bank.sv",
    "rtl/slice/nhr_backptr_store.sv",
    "rtl/slice/nhr_fill_ctrl.sv",
    "rtl/slice/nhr_lookup_pipe.sv",
    "rtl/slice/nhr_miss_queue.sv",
    "rtl/slice/nhr_row_decode.sv",
    "rtl/slice/nhr_rsp_arb.sv",
    "rtl/slice/nhr_slice.sv",
    "rtl/slice/nhr_valid_array.sv",
    "rtl/top/nhr_apb_regs.sv",
    "rtl/top/nhr_apb_regs_counter.sv",
    "rtl/top/nhr_clock_ctrl.sv",
    "rtl/top/nhr_cmd_bus.sv",
    "rtl/top/nhr_cmd_queue.sv",
    "rtl/top/nhr_port_in.sv",
    "rtl/top/nhr_req_xbar.sv",
    "rtl/top/nhr_req_xbar_lane_buffer.sv",
    "rtl/top/nhr_req_xbar_slice_queue.sv",
    "rtl/top/nhr_reset_ctrl.sv",
    "rtl/top/nhr_rsp_xbar.sv",
    "rtl/top/nhr_rsp_xbar_port_queue.sv",
    "rtl/top/nhr_rsp_xbar_port_stage.sv",
    "rtl/top/nhr_rsp_xbar_slice_stage.sv",
    "rtl/top/nhr_top.sv",
    "rtl/top/nhr_update_dist.sv",
    "rtl/top/nhr_walk_arbiter.sv",
    "rtl/top/nhr_walk_context.sv",
    "rtl/top/nhr_walk_engine.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "pclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "nhr_tb",
    "files": [
      "tb/nhr_tb_pkg.sv",
      "tb/nhr_tb_table.sv",
      "tb/nhr_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=peak",
      "+test=workload",
      "+test=random",
      "+test=update_race",
      "+test=flush",
      "+test=miss_burst",
      "+test=walk_errors",
      "+test=backpressure",
      "+test=core_reset",
      "+test=apb_reset",
      "+test=apb_regs",
      "+test=shift"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/nhr_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram_256x128",
    "nhr_slice"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/nhr_top/func.sdc"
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
