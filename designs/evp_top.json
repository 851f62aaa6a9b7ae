{
  "top": "evp_top",
  "files": [
    "rtl/common/evp_clock_gate.sv",
    "rtl/common/evp_sync.sv",
    "rtl/common/evp_reset_sync.sv",
    "rtl/lane/*.sv",
    "rtl/top/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 8.51,
      "target_ns": 8.51
    },
    {
      "port": "clk_reg",
      "period_ns": 40,
      "target_ns": 40
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_reg_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "evp_tb",
    "files": [
      "tb/evp_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/templates_a.hex",
      "tests/cases/templates_b.hex",
      "tests/cases/exact.hex",
      "tests/cases/mixed.hex",
      "tests/cases/edges.hex",
      "tests/cases/reload.hex",
      "tests/cases/sweep.hex",
      "tests/cases/sweep_addresses.hex",
      "tests/cases/divide.hex"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=exact_sweep",
      "+test=edges",
      "+test=framing",
      "+test=template_writes +then=unmapped",
      "+test=reset_transfer",
      "+test=reset_traffic +then=unmapped_resets",
      "+test=backpressure",
      "+test=bist_window",
      "+test=mbist_fault +sram_fault=u_lane0.u_sram0:state_coupling:160:22",
      "+test=mbist_fault +sram_fault=u_lane0.u_sram0:and_bridge:302:40",
      "+test=mbist_fault +sram_fault=u_event_buffer.g_half1.u_sram:stuck1:77:13"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/evp_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "evp_lane"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/evp_top/setup.tcl",
    "sdc": [
      "constraints/evp_top/func.sdc"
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
