// ---------------------------------------------------------------------------
// lint.vlt   Verilator waivers for the whole-design lint
// ---------------------------------------------------------------------------

`verilator_config

// Kit SRAM models are read, not linted
lint_off -file "*/sg13g2_sram/verilog/*"

// Each domain's reset is also the data input of the synchronizer that
// shows it to the other domain
lint_off -rule SYNCASYNCNET -file "*rtl/harlech_pcp.sv" -match "*rst_sync_n*"
lint_off -rule SYNCASYNCNET -file "*rtl/harlech_pcp.sv" -match "*hresetn*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/pcp_pulse_control.sv" -match "*shadow*"

// The engine and framer checks are disabled while the compute reset is
// asserted, so the reset also reaches the assertions' sampling
lint_off -rule SYNCASYNCNET -file "*rtl/pcp_engine.sv" -match "*rst_sync_n*"
lint_off -rule SYNCASYNCNET -file "*rtl/pcp_framer.sv" -match "*rst_sync_n*"
