{
  "top": "edh_lane",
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
    "rtl/edh_lane.sv"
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
    "port": "rst",
    "active": "high",
    "sync": true
  },
  "bench": {
    "top": "grapnel_edh_tb",
    "files": [
      "rtl/edh_sync2.sv",
      "rtl/edh_reset_sync.sv",
      "rtl/edh_reg_port.sv",
      "rtl/edh_cfg_engine.sv",
      "rtl/grapnel_edh.sv",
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
    "instance": "dut.g_lane[0].u_lane",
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
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/edh_lane/config.mk",
    "sdc": [
      "constraints/edh_lane.func.sdc"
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
