# ---------------------------------------------------------------------------
# harlech_pcp.shift.sdc   Scan shift mode constraints
# ---------------------------------------------------------------------------

set clk_period  40.0
set hclk_period 40.0

create_clock -name clk  -period $clk_period  [get_ports clk]
create_clock -name hclk -period $hclk_period [get_ports hclk]

# Shift mode holds both scan controls high, so every flop loads its scan input
# and the reset synchronizers are bypassed
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]

source [file join [file dirname [info script]] harlech_pcp.common.sdc]
