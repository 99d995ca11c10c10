{
  "top": "mullein_hil",
  "files": [
    "rtl/mullein_pkg.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/iso_clamps.sv",
    "rtl/sram_bank.sv",
    "rtl/sram_trace.sv",
    "rtl/mac_multiplier.sv",
    "rtl/history_unit.sv",
    "rtl/mac_lane.sv",
    "rtl/adder_tree.sv",
    "rtl/step_seq.sv",
    "rtl/solver_core.sv",
    "rtl/hub_port.sv",
    "rtl/axil_regs.sv",
    "rtl/ring_node.sv",
    "rtl/trace_buffers.sv",
    "rtl/mbist_ctrl.sv",
    "rtl/mullein_hil.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.695,
      "target_ns": 8.695
    },
    {
      "port": "aclk",
      "period_ns": 17.39,
      "target_ns": 17.39
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "aresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "mullein_hil_tb",
    "files": [
      "model/mullein_model_pkg.sv",
      "tb/mullein_hil_tb.sv"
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
      "+test=registers",
      "+test=ring",
      "+test=backpressure",
      "+test=power",
      "+test=mbist",
      "+test=reset_core",
      "+test=reset_axi",
      "+test=reset_both",
      "+test=trace",
      "+test=network"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/mullein_model_pkg.sv",
  "macros": [
    "RM_IHPSG13_1P_256x16_c2_bm_bist",
    "RM_IHPSG13_2P_512x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/mullein_hil_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_step_cycles",
    "claimed": 156
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Asynchronous degradation-tolerant linear equation solver"
    ]
  }
}
