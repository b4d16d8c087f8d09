`verilator_config
// ---------------------------------------------------------------------------
// lint.vlt   Lint waivers for the kit's SRAM models
// ---------------------------------------------------------------------------

// The models are read only for their ports and behaviour
lint_off -file "*/sg13g2_sram/verilog/*"
