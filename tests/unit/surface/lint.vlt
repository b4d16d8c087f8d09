// ---------------------------------------------------------------------------
// lint.vlt   Lint scope of the surface unit checks
// ---------------------------------------------------------------------------
`verilator_config

// Kit and cell models are linted by their owners
lint_off -file "*/sg13g2_sram/verilog/*"
lint_off -file "*/tb/models/*"
