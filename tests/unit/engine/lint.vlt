`verilator_config
// ---------------------------------------------------------------------------
// lint.vlt   Lint waivers for the kit's SRAM models
// ---------------------------------------------------------------------------

// The models are read only for their ports and behaviour
lint_off -file "*/sg13g2_sram/verilog/*"

// The engine and framer checks are disabled while the compute reset is
// asserted, so the reset also reaches the assertions' sampling
lint_off -rule SYNCASYNCNET -file "*rtl/pcp_engine.sv" -match "*rst_sync_n*"
lint_off -rule SYNCASYNCNET -file "*rtl/pcp_framer.sv" -match "*rst_sync_n*"
