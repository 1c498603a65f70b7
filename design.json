{
  "top": "mfe",
  "files": [
    "rtl/mfe_pkg.sv",
    "rtl/mfe.sv",
    "rtl/mfe_bank_arbiter.sv",
    "rtl/mfe_bank_xbar.sv",
    "rtl/mfe_buffer_manager.sv",
    "rtl/mfe_buffer_manager_admission.sv",
    "rtl/mfe_buffer_manager_arbiter.sv",
    "rtl/mfe_buffer_manager_free_map.sv",
    "rtl/mfe_buffer_manager_queues.sv",
    "rtl/mfe_clock_gate.sv",
    "rtl/mfe_egress.sv",
    "rtl/mfe_egress_skid.sv",
    "rtl/mfe_ingress.sv",
    "rtl/mfe_ingress_fifo.sv",
    "rtl/mfe_lookup.sv",
    "rtl/mfe_read_stream.sv",
    "rtl/mfe_reg_port.sv",
    "rtl/mfe_reset.sv",
    "rtl/mfe_seq_remap.sv",
    "rtl/mfe_sram_256x32.sv",
    "rtl/mfe_sram_256x64.sv",
    "rtl/mfe_sram_64x28.sv",
    "rtl/mfe_write_stream.sv"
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
    "top": "mfe_tb",
    "files": [
      "tb/mfe_model.sv",
      "tb/mfe_stimulus.sv",
      "tb/mfe_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=reset",
      "+test=reset_traffic",
      "+test=parser",
      "+test=truncation",
      "+test=cut_through",
      "+test=admission",
      "+test=sequence",
      "+test=aggregation",
      "+test=random +seed=1",
      "+test=random_limits +seed=2"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/mfe_model.sv",
  "macros": [
    "fakeram_256x64",
    "fakeram7_256x32",
    "fakeram7_64x28"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/layout.mk",
    "sdc": [
      "constraints/mfe_func.sdc"
    ]
  },
  "goal": {
    "figure": "line_rate_pct",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}