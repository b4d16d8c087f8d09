rtl/pcp_pkg.sv
rtl/pcp_sync.sv
rtl/pcp_reset_sync.sv
rtl/pcp_clock_gate.sv
rtl/pcp_sram_2p_256x32.sv
rtl/pcp_sram_1p_256x64.sv
rtl/pcp_sram_1p_256x32.sv
rtl/pcp_handshake_source.sv
rtl/pcp_handshake_destination.sv
rtl/pcp_ahb_slave.sv
rtl/pcp_config_cdc.sv
rtl/pcp_memory_cdc.sv
rtl/pcp_status_cdc.sv
rtl/pcp_pulse_control.sv
rtl/pcp_framer.sv
rtl/pcp_twiddle_rom.sv
rtl/pcp_complex_mult.sv
rtl/pcp_butterfly.sv
rtl/pcp_engine.sv
rtl/pcp_locator.sv
rtl/pcp_subtractor.sv
rtl/harlech_pcp.sv
