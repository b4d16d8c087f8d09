{
  "top": "harlech_pcp",
  "files": [
    "build/eco1/src/rtl/pcp_pkg.sv",
    "build/eco1/src/rtl/pcp_sync.sv",
    "build/eco1/src/rtl/pcp_reset_sync.sv",
    "build/eco1/src/rtl/pcp_clock_gate.sv",
    "build/eco1/src/rtl/pcp_sram_2p_256x32.sv",
    "build/eco1/src/rtl/pcp_sram_1p_256x64.sv",
    "build/eco1/src/rtl/pcp_sram_1p_256x32.sv",
    "build/eco1/src/rtl/pcp_handshake_source.sv",
    "build/eco1/src/rtl/pcp_handshake_destination.sv",
    "build/eco1/src/rtl/pcp_ahb_slave.sv",
    "build/eco1/src/rtl/pcp_config_cdc.sv",
    "build/eco1/src/rtl/pcp_memory_cdc.sv",
    "build/eco1/src/rtl/pcp_status_cdc.sv",
    "build/eco1/src/rtl/pcp_pulse_control.sv",
    "build/eco1/src/rtl/pcp_framer.sv",
    "build/eco1/src/rtl/pcp_twiddle_rom.sv",
    "build/eco1/src/rtl/pcp_complex_mult.sv",
    "build/eco1/src/rtl/pcp_butterfly.sv",
    "build/eco1/src/rtl/pcp_engine.sv",
    "build/eco1/src/rtl/pcp_locator.sv",
    "build/eco1/src/rtl/pcp_subtractor.sv",
    "build/eco1/src/rtl/harlech_pcp.sv"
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
      "build/eco1/src/tb/harlech_pcp_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/eco1/src/tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +cases=build/eco1/src/tests/cases/",
      "+test=stream +cases=build/eco1/src/tests/cases/",
      "+test=ddc +cases=build/eco1/src/tests/cases/",
      "+test=surface +cases=build/eco1/src/tests/cases/",
      "+test=ahb +cases=build/eco1/src/tests/cases/",
      "+test=overrun +cases=build/eco1/src/tests/cases/",
      "+test=reset_compute +cases=build/eco1/src/tests/cases/",
      "+test=reset_fabric +cases=build/eco1/src/tests/cases/",
      "+test=reset_sweep +cases=build/eco1/src/tests/cases/",
      "+test=review +cases=build/eco1/src/tests/cases/",
      "+test=saturation +cases=build/eco1/src/tests/cases/"
    ]
  },
  "spec": "build/eco1/src/doc/specification.rst",
  "model": "build/eco1/src/model/pcp_model.py",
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
