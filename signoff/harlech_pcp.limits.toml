# ---------------------------------------------------------------------------
# harlech_pcp.limits.toml   Specification limits of the Harlech-PCP macro
# ---------------------------------------------------------------------------

kind  = "block"
kit   = "ihp-sg13g2"
cells = 64000                  # ceiling: twice the planned 32,000 cells

[limits]
ir_drop_pct = 2                # static drop on each supply net

[routing]
top_layer        = "TopMetal1" # TopMetal2 belongs to the chip grid
top_supply_layer = "TopMetal1"

# ---------------------------------------------------------------------------
# Clocks
# ---------------------------------------------------------------------------

[[timing.clock]]
name           = ["clk"]       # compute clock, 137 MHz
modes          = ["func"]
period_ns      = 7.30
uncertainty_ns = [0.05, 0.22]

[[timing.clock]]
name           = ["hclk"]      # fabric clock, 100 MHz, asynchronous to clk
modes          = ["func"]
period_ns      = 10.0
uncertainty_ns = [0.05, 0.30]

[[timing.clock]]
name           = ["clk"]       # scan shift, 25 MHz
modes          = ["shift"]
period_ns      = 40.0
uncertainty_ns = [0.05, 0.22]

[[timing.clock]]
name           = ["hclk"]      # scan shift, 25 MHz
modes          = ["shift"]
period_ns      = 40.0
uncertainty_ns = [0.05, 0.30]

# ---------------------------------------------------------------------------
# Ports
# ---------------------------------------------------------------------------

[[timing.port]]
name      = ["s_axis_*", "pulse_strobe"]   # DDC and timing generator adjoin
modes     = ["func", "shift"]
input_ns  = [0.0, 2.9]
output_ns = [0.0, 2.9]
driver    = "sg13g2_buf_2"
load_ff   = 15

[[timing.port]]
name      = ["m_axis_*"]                   # integrator across the core
modes     = ["func", "shift"]
input_ns  = [0.0, 3.3]
output_ns = [0.0, 3.3]
driver    = "sg13g2_buf_2"
load_ff   = 30

[[timing.port]]
name      = ["hsel", "haddr*", "htrans*", "hwrite", "hsize*", "hwdata*", "hready", "hreadyout", "hresp", "hrdata*", "hresetn"]
modes     = ["func", "shift"]              # AHB-Lite, interconnect far away; hresetn is released on an hclk edge
input_ns  = [0.0, 5.5]
output_ns = [0.0, 5.5]
driver    = "sg13g2_buf_2"
load_ff   = 30

[[timing.port]]
name        = ["scan_*"]
modes       = ["func", "shift"]
input_pct   = [0.0, 25.0]
output_pct  = [0.0, 25.0]
driver      = "sg13g2_buf_2"
load_ff     = 20

[[timing.port]]
name   = ["clk", "hclk"]
modes  = ["func", "shift"]
driver = "sg13g2_buf_8"

[[timing.port]]
name      = ["rst_n"]                      # asynchronous, synchronized inside
modes     = ["func", "shift"]
input_pct = [0.0, 25.0]                    # only where an SDC times it against a clock
driver    = "sg13g2_buf_2"

# ---------------------------------------------------------------------------
# Goals
# ---------------------------------------------------------------------------

[[goal]]
figure = "bench_pulse_cycles"  # 1,024-gate pulse, first sample to last output word
max    = 16000

[[goal]]
figure = "bench_block_cycles"  # steady-state interval between blocks
max    = 2600

[[goal]]
figure = "die_area_um2"        # outline fixed at RTL freeze: 1,557.60 x 1,402.38 um, aspect 1.11, 56% starting utilization
min    = 2184300
max    = 2184400
