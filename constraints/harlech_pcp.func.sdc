# ---------------------------------------------------------------------------
# harlech_pcp.func.sdc   Functional mode constraints
# ---------------------------------------------------------------------------

set clk_period  7.30
set hclk_period 10.0

create_clock -name clk  -period $clk_period  [get_ports clk]
create_clock -name hclk -period $hclk_period [get_ports hclk]

# Functional mode holds both scan controls low, so scan shift paths and the
# reset synchronizer bypass are timed only in shift mode
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] harlech_pcp.common.sdc]
