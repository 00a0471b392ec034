{
  "top": "nhr_slice",
  "files": [
    "rtl/common/nhr_pkg.sv",
    "rtl/common/nhr_sram_256x128.sv",
    "rtl/common/nhr_sram_256x64.sv",
    "rtl/slice/nhr_backptr_bank.sv",
    "rtl/slice/nhr_backptr_store.sv",
    "rtl/slice/nhr_fill_ctrl.sv",
    "rtl/slice/nhr_lookup_pipe.sv",
    "rtl/slice/nhr_miss_queue.sv",
    "rtl/slice/nhr_row_decode.sv",
    "rtl/slice/nhr_rsp_arb.sv",
    "rtl/slice/nhr_slice.sv",
    "rtl/slice/nhr_valid_array.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "nhr_slice_shift_tb",
    "files": [
      "tb/nhr_slice_shift_tb.sv"
    ],
    "inc": [],
    "data": [
      "views/nhr_slice/scan_chains.txt"
    ],
    "seconds": 10,
    "plusargs": [
      "+test=shift"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/nhr_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/nhr_slice/func.sdc"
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
