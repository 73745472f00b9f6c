{
  "top": "snoop_filter",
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
    "rtl/sf_slice.sv",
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
    "rtl/snoop_filter.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "cfg_clk",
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
      "port": "cfg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "sf_tb",
    "files": [
      "model/sf_ref_model.sv",
      "tb/sf_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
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
    "fakeram_256x128",
    "sf_slice"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings/snoop_filter.tcl",
    "sdc": [
      "constraints/snoop_filter_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_requests_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
