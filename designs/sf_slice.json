{
  "top": "sf_slice",
  "files": [
    "rtl/sf_pkg.sv",
    "rtl/sf_sram_256x64.sv",
    "rtl/sf_sram_256x128.sv",
    "rtl/sf_clock_gate.sv",
    "rtl/sf_slice_input.sv",
    "rtl/sf_init_sweep.sv",
    "rtl/sf_plru.sv",
    "rtl/sf_free_map.sv",
    "rtl/sf_lookup.sv",
    "rtl/sf_pending_compare.sv",
    "rtl/sf_pool_update.sv",
    "rtl/sf_result_queue.sv",
    "rtl/sf_evict_queue.sv",
    "rtl/sf_slice.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "sf_tb",
    "files": [
      "rtl/sf_sync.sv",
      "rtl/sf_reset_sync.sv",
      "rtl/sf_ingress.sv",
      "rtl/sf_dispatch.sv",
      "rtl/sf_allocator.sv",
      "rtl/sf_credit_counter.sv",
      "rtl/sf_landing.sv",
      "rtl/sf_merge.sv",
      "rtl/sf_expand.sv",
      "rtl/sf_binv.sv",
      "rtl/sf_tie_cell.sv",
      "rtl/sf_regs.sv",
      "rtl/sf_reg_port.sv",
      "rtl/snoop_filter.sv",
      "model/sf_ref_model.sv",
      "tb/sf_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "instance": "dut.g_slice[0].u_slice",
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=directed",
      "+test=reset_main",
      "+test=reset_cfg",
      "+test=binv_stall",
      "+test=rsp_stall",
      "+test=regs",
      "+test=exact",
      "+test=model_cases",
      "+test=slice_rate",
      "+test=opcode_backlog"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/sf_ref_model.sv",
  "macros": [
    "fakeram_256x64",
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings/sf_slice.tcl",
    "sdc": [
      "constraints/sf_slice_func.sdc"
    ]
  },
  "goal": {
    "figure": "cells",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
