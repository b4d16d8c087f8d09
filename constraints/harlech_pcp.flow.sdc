# ---------------------------------------------------------------------------
# harlech_pcp.flow.sdc   Functional clocks with the scan controls left free
# ---------------------------------------------------------------------------

set clk_period  7.30
set hclk_period 10.0

create_clock -name clk  -period $clk_period  [get_ports clk]
create_clock -name hclk -period $hclk_period [get_ports hclk]

# The flow sets no case analysis on scan_en and scan_mode. Under a constant,
# repair leaves the scan enable net unbuffered and hold repair never sees the
# shift paths; both modes are timed at the functional periods instead

source [file join [file dirname [info script]] harlech_pcp.common.sdc]

# Data transition limit of the flow's repairs. The kit's own limit of
# 2.5 ns let an a22oi_1 drive 129 fF of wire at 1.68 ns in route-6, which
# cost 1.1 ns on the locator's peak compare
set_max_transition 1.0 [current_design]
