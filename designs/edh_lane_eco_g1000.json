{
  "top": "edh_lane",
  "files": [
    "build/eco/src/rtl/edh_clock_gate.sv",
    "build/eco/src/rtl/edh_gated_register.sv",
    "build/eco/src/rtl/edh_sram_256x64.sv",
    "build/eco/src/rtl/edh_table_row.sv",
    "build/eco/src/rtl/edh_table_forward.sv",
    "build/eco/src/rtl/edh_tables.sv",
    "build/eco/src/rtl/edh_presum.sv",
    "build/eco/src/rtl/edh_resolve.sv",
    "build/eco/src/rtl/edh_linebuf.sv",
    "build/eco/src/rtl/edh_outq.sv",
    "build/eco/src/rtl/edh_lane_ctrl.sv",
    "build/eco/src/rtl/edh_lane.sv"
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
      "build/eco/src/rtl/edh_sync2.sv",
      "build/eco/src/rtl/edh_reset_sync.sv",
      "build/eco/src/rtl/edh_reg_port.sv",
      "build/eco/src/rtl/edh_cfg_engine.sv",
      "build/eco/src/rtl/grapnel_edh.sv",
      "build/eco/src/tb/edh_tb_pkg.sv",
      "build/eco/src/tb/fakeram_256x64.sv",
      "build/eco/src/tb/grapnel_edh_tb.sv"
    ],
    "inc": [
      "build/eco/src/tb"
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
      "+test=tables",
      "+test=late_change"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/eco/src/model/edh_model.py",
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
