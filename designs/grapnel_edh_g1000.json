{
  "top": "grapnel_edh",
  "files": [
    "rtl/edh_clock_gate.sv",
    "rtl/edh_gated_register.sv",
    "rtl/edh_sram_256x64.sv",
    "rtl/edh_table_row.sv",
    "rtl/edh_table_forward.sv",
    "rtl/edh_tables.sv",
    "rtl/edh_presum.sv",
    "rtl/edh_resolve.sv",
    "rtl/edh_linebuf.sv",
    "rtl/edh_outq.sv",
    "rtl/edh_lane_ctrl.sv",
    "rtl/edh_lane.sv",
    "rtl/edh_sync2.sv",
    "rtl/edh_reset_sync.sv",
    "rtl/edh_reg_port.sv",
    "rtl/edh_cfg_engine.sv",
    "rtl/grapnel_edh.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "reg_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "grapnel_edh_tb",
    "files": [
      "tb/edh_tb_pkg.sv",
      "tb/fakeram_256x64.sv",
      "tb/grapnel_edh_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=vectors",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=registers",
      "+test=resets",
      "+test=overlong",
      "+test=residues",
      "+test=tables"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/edh_model.py",
  "macros": [
    "fakeram_256x64",
    "edh_lane"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/grapnel_edh/config.mk",
    "sdc": [
      "constraints/grapnel_edh.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_mpixel_per_s",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
