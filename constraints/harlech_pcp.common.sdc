# ---------------------------------------------------------------------------
# harlech_pcp.common.sdc   Port budgets, derates and crossings of both modes
# ---------------------------------------------------------------------------

# ---------------------------------------------------------------------------
# Clocks
# ---------------------------------------------------------------------------

set_clock_uncertainty -setup 0.22 [get_clocks clk]
set_clock_uncertainty -hold  0.05 [get_clocks clk]
set_clock_uncertainty -setup 0.30 [get_clocks hclk]
set_clock_uncertainty -hold  0.05 [get_clocks hclk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ---------------------------------------------------------------------------
# Derates and electrical limits
# ---------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

set_max_fanout 8 [current_design]

# ---------------------------------------------------------------------------
# Drivers and loads
# ---------------------------------------------------------------------------

set clock_ports   [get_ports {clk hclk}]
set sample_inputs [get_ports {s_axis_tdata* s_axis_tvalid s_axis_tuser s_axis_tlast pulse_strobe}]
set sample_ready  [get_ports s_axis_tready]
set gate_inputs   [get_ports m_axis_tready]
set gate_outputs  [get_ports {m_axis_tdata* m_axis_tvalid m_axis_tlast m_axis_tuser}]
set ahb_inputs    [get_ports {hsel haddr* htrans* hwrite hsize* hwdata* hready hresetn}]
set ahb_outputs   [get_ports {hreadyout hresp hrdata*}]
set scan_controls [get_ports {scan_en scan_mode}]

# Timing views are written without a driver on the clock ports, since the
# model writer would count its delay into every arc of the block
if {![info exists ::timing_views] || !$::timing_views} {
    set_driving_cell -lib_cell sg13g2_buf_8 -pin X $clock_ports
}
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [concat $sample_inputs $gate_inputs $ahb_inputs $scan_controls [get_ports {scan_in* rst_n}]]

set_load 0.015 $sample_ready
set_load 0.030 $gate_outputs
set_load 0.030 $ahb_outputs
set_load 0.020 [get_ports scan_out*]

source /opt/signoff/sdc.tcl
set clk_reference  [at_mean_arrival clk]
set hclk_reference [at_mean_arrival hclk]

# ---------------------------------------------------------------------------
# Compute clock interfaces
# ---------------------------------------------------------------------------

# Sample input and pulse strobe
set_input_delay  {*}$clk_reference -max 2.9 $sample_inputs
set_input_delay  {*}$clk_reference -min 0.0 $sample_inputs
set_output_delay {*}$clk_reference -max 2.9 $sample_ready
set_output_delay {*}$clk_reference -min 0.0 $sample_ready

# Gate output
set_input_delay  {*}$clk_reference -max 3.3 $gate_inputs
set_input_delay  {*}$clk_reference -min 0.0 $gate_inputs
set_output_delay {*}$clk_reference -max 3.3 $gate_outputs
set_output_delay {*}$clk_reference -min 0.0 $gate_outputs

# Scan chains 0 to 6
set clk_scan_budget [expr {0.25 * $clk_period}]
set clk_scan_in     [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set clk_scan_out    [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay  {*}$clk_reference -max $clk_scan_budget $clk_scan_in
set_input_delay  {*}$clk_reference -min 0.0              $clk_scan_in
set_output_delay {*}$clk_reference -max $clk_scan_budget $clk_scan_out
set_output_delay {*}$clk_reference -min 0.0              $clk_scan_out

# ---------------------------------------------------------------------------
# Fabric clock interfaces
# ---------------------------------------------------------------------------

# AHB-Lite, with hresetn, which the fabric releases on an hclk edge
set_input_delay  {*}$hclk_reference -max 5.5 $ahb_inputs
set_input_delay  {*}$hclk_reference -min 0.0 $ahb_inputs
set_output_delay {*}$hclk_reference -max 5.5 $ahb_outputs
set_output_delay {*}$hclk_reference -min 0.0 $ahb_outputs

# Scan chain 7
set hclk_scan_budget [expr {0.25 * $hclk_period}]
set_input_delay  {*}$hclk_reference -max $hclk_scan_budget [get_ports {scan_in[7]}]
set_input_delay  {*}$hclk_reference -min 0.0               [get_ports {scan_in[7]}]
set_output_delay {*}$hclk_reference -max $hclk_scan_budget [get_ports {scan_out[7]}]
set_output_delay {*}$hclk_reference -min 0.0               [get_ports {scan_out[7]}]

# ---------------------------------------------------------------------------
# Scan controls, which reach both domains
# ---------------------------------------------------------------------------

set_input_delay  {*}$clk_reference  -max $clk_scan_budget  $scan_controls
set_input_delay  {*}$clk_reference  -min 0.0               $scan_controls
set_input_delay  {*}$hclk_reference -max $hclk_scan_budget $scan_controls -add_delay
set_input_delay  {*}$hclk_reference -min 0.0               $scan_controls -add_delay

# ---------------------------------------------------------------------------
# Asynchronous reset
# ---------------------------------------------------------------------------

set reset_budget [expr {0.25 * $clk_period}]
set_input_delay  {*}$clk_reference -max $reset_budget [get_ports rst_n]
set_input_delay  {*}$clk_reference -min 0.0           [get_ports rst_n]

# rst_n is asynchronous to both clocks and enters the compute domain through
# its reset synchronizer, or through the bypass in shift mode. One compute
# period bounds it, outside delay included, so that assertion reaches every
# flop within a cycle
set_max_delay $clk_period -ignore_clock_latency -from [get_ports rst_n]

# Hold against an asynchronous input has no edge to check, and the
# synchronizer resolves any sampling
set_false_path -hold -from [get_ports rst_n]

# ---------------------------------------------------------------------------
# Clock domain crossings
# ---------------------------------------------------------------------------

set crossing_bound [expr {min($clk_period, $hclk_period)}]

# clk and hclk are asynchronous. Every crossing ends in a two-stage
# synchronizer or in a held register that a synchronized handshake qualifies,
# so the faster period bounds each path, which keeps the skew between held
# bits well inside the handshake's two-cycle margin
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk]  -to [get_clocks hclk]
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]

# Hold between asynchronous clocks has no fixed edge relation to check, and
# the synchronizers and handshakes accept data that changes at any time
set_false_path -hold -from [get_clocks clk]  -to [get_clocks hclk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
