{
  "top": "grapnel_edh",
  "files": [
    "build/eco/mask_src/rtl/edh_clock_gate.sv",
    "build/eco/mask_src/rtl/edh_gated_register.sv",
    "build/eco/mask_src/rtl/edh_sram_256x64.sv",
    "build/eco/mask_src/rtl/edh_table_row.sv",
    "build/eco/mask_src/rtl/edh_table_forward.sv",
    "build/eco/mask_src/rtl/edh_tables.sv",
    "build/eco/mask_src/rtl/edh_presum.sv",
    "build/eco/mask_src/rtl/edh_resolve.sv",
    "build/eco/mask_src/rtl/edh_linebuf.sv",
    "build/eco/mask_src/rtl/edh_outq.sv",
    "build/eco/mask_src/rtl/edh_lane_ctrl.sv",
    "build/eco/mask_src/rtl/edh_lane.sv",
    "build/eco/mask_src/rtl/edh_sync2.sv",
    "build/eco/mask_src/rtl/edh_reset_sync.sv",
    "build/eco/mask_src/rtl/edh_reg_port.sv",
    "build/eco/mask_src/rtl/edh_cfg_engine.sv",
    "build/eco/mask_src/rtl/grapnel_edh.sv"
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
      "build/eco/mask_src/tb/edh_tb_pkg.sv",
      "build/eco/mask_src/tb/fakeram_256x64.sv",
      "build/eco/mask_src/tb/grapnel_edh_tb.sv"
    ],
    "inc": [
      "build/eco/mask_src/tb"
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
      "+test=tables",
      "+test=late_change"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/eco/mask_src/model/edh_model.py",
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
