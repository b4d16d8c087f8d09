{
  "top": "harlech_pcp",
  "files": [
    "rtl/pcp_pkg.sv",
    "rtl/pcp_sync.sv",
    "rtl/pcp_reset_sync.sv",
    "rtl/pcp_clock_gate.sv",
    "rtl/pcp_sram_2p_256x32.sv",
    "rtl/pcp_sram_1p_256x64.sv",
    "rtl/pcp_sram_1p_256x32.sv",
    "rtl/pcp_handshake_source.sv",
    "rtl/pcp_handshake_destination.sv",
    "rtl/pcp_ahb_slave.sv",
    "rtl/pcp_config_cdc.sv",
    "rtl/pcp_memory_cdc.sv",
    "rtl/pcp_status_cdc.sv",
    "rtl/pcp_pulse_control.sv",
    "rtl/pcp_framer.sv",
    "rtl/pcp_twiddle_rom.sv",
    "rtl/pcp_complex_mult.sv",
    "rtl/pcp_butterfly.sv",
    "rtl/pcp_engine.sv",
    "rtl/pcp_locator.sv",
    "rtl/pcp_subtractor.sv",
    "rtl/harlech_pcp.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.3,
      "target_ns": 7.3
    },
    {
      "port": "hclk",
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
      "port": "hresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "harlech_pcp_tb",
    "files": [
      "tb/harlech_pcp_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=stream",
      "+test=ddc",
      "+test=surface",
      "+test=ahb",
      "+test=overrun",
      "+test=reset_compute",
      "+test=reset_fabric",
      "+test=reset_sweep",
      "+test=review",
      "+test=saturation"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/pcp_model.py",
  "macros": [
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/harlech_pcp.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_pulse_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
