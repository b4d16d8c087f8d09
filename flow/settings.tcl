# ---------------------------------------------------------------------------
# settings.tcl   Libraries, floorplan, power and scan settings
# ---------------------------------------------------------------------------

set design    harlech_pcp
set flow_dir  $::env(FLOW_DIR)
set kit       $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set corner    slow_1p08V_125C

# ---------------------------------------------------------------------------
# Libraries
# ---------------------------------------------------------------------------

set tech_lef     $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
set cell_lef     $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef

# Cell Liberty from the platform, as the sign-off times with it (revision
# 0.1.3). The kit's own copy (0.1.4) has 6 to 10% more input capacitance
# and 4 to 8% slower logic at the slow corner, and read the routed block of
# release 1.0 0.30 ns worse than the sign-off on the same extraction
set cell_lib_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
set cell_lib     $cell_lib_dir/sg13g2_stdcell_$corner.lib
set sram_masters {
    RM_IHPSG13_2P_256x32_c2_bm_bist
    RM_IHPSG13_1P_256x64_c2_bm_bist
    RM_IHPSG13_1P_256x32_c2_bm_bist
}

set tie_high     {sg13g2_tiehi L_HI}
set tie_low      {sg13g2_tielo L_LO}
set clock_gate   sg13g2_slgcp_1

# Corner, cell Liberty corner and SRAM Liberty corner. The SRAMs have no
# -40 C view, so the fast corner takes their -55 C one.
set corners {
    slow  slow_1p08V_125C  slow_1p08V_125C
    fast  fast_1p32V_m40C  fast_1p32V_m55C
}

# Cells that repair and the tree builder leave alone: clock gates come only
# from the RTL, and the others are no logic
set dont_use_cells {
    sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2
    sg13g2_antennanp sg13g2_decap_* sg13g2_fill_*
}

# ---------------------------------------------------------------------------
# Outline
# ---------------------------------------------------------------------------

set target_utilization 0.56
set max_aspect         1.40
set site               CoreSite
set site_width         0.48
set row_height         3.78
set manufacturing_grid 0.005

# Die margins are whole sites and rows, so the tracks, which start at the
# die origin, line up with the rows
set die_margin_x       10.08
set die_margin_y       11.34

# Outline fixed at RTL freeze (specification, section 6.6 "RTL freeze").
# A later RTL change moves the utilization and not the die.
set core_width         1537.44
set core_height        1379.70
set die_width          1557.60
set die_height         1402.38

# ---------------------------------------------------------------------------
# Macro rows
# ---------------------------------------------------------------------------

# Instance pattern, master, row and orientation. Every signal pin of these
# SRAMs lies on the lower long edge, so MX turns it north and R0 keeps it south.
set macro_rows {
    u_replica       RM_IHPSG13_1P_256x64_c2_bm_bist  south   MX
    u_work_bank0    RM_IHPSG13_2P_256x32_c2_bm_bist  south   MX
    u_input_buffer  RM_IHPSG13_2P_256x32_c2_bm_bist  middle  R0
    u_work_bank1    RM_IHPSG13_2P_256x32_c2_bm_bist  middle  R0
    u_template      RM_IHPSG13_1P_256x32_c2_bm_bist  north   R0
    u_gate_buffer   RM_IHPSG13_2P_256x32_c2_bm_bist  north   R0
}

set macro_halo      10.0
set row_min_width   20.0
set macro_gap       20.0
set middle_channel  60.0
set row_end_space   15.0
set band_a_share    0.5
set channel_mouth   20.0

# ---------------------------------------------------------------------------
# Placement
# ---------------------------------------------------------------------------

set band_density    0.40
set density_margin  0.05

# ---------------------------------------------------------------------------
# Routing layers
# ---------------------------------------------------------------------------

# Signals and clocks may cross the SRAM rows on TopMetal1. The SRAMs block
# Metal1 to Metal4, and the middle row's channel and free ends hold too few
# upright tracks for the nets between bands A and B (2,884 overflow at global
# route).
set signal_layers   Metal2-TopMetal1
set clock_layers    Metal2-TopMetal1
set pin_layer_x     Metal3
set pin_layer_y     Metal2
set supply_layer    TopMetal1

# Metal1 to Metal5 take the cells' grid, and TopMetal1 keeps its own pitch
set track_pitch_x   0.48
set track_pitch_y   0.42
set routing_tracks  {Metal1 Metal2 Metal3 Metal4 Metal5}

# ---------------------------------------------------------------------------
# Pin sides
# ---------------------------------------------------------------------------

set pin_sides {
    west   {s_axis_* pulse_strobe clk rst_n}
    east   {m_axis_*}
    north  {hsel haddr* htrans* hwrite hsize* hwdata* hready hreadyout hresp hrdata* hclk hresetn}
    south  {scan_*}
}

# ---------------------------------------------------------------------------
# Power grid
# ---------------------------------------------------------------------------

set rail_width        0.44
set strap_width       2.20
set strap_pitch       75.60
set strap_offset      13.60
set sram_strap_width  2.00
set sram_strap_pitch  15.00
set sram_strap_offset 4.00

# ---------------------------------------------------------------------------
# Scan
# ---------------------------------------------------------------------------

set scan_twins {
    sg13g2_dfrbpq_1  sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2  sg13g2_sdfrbpq_2
    sg13g2_dfrbp_1   sg13g2_sdfrbp_1
    sg13g2_dfrbp_2   sg13g2_sdfrbp_2
}

# Chains 0 to 6 shift in the compute domain and chain 7 in the fabric domain
set scan_chains {
    clk   {0 1 2 3 4 5 6}
    hclk  {7}
}
set scan_lane_height 40.0
set scan_out_buffer  sg13g2_buf_2

# ---------------------------------------------------------------------------
# Clock tree
# ---------------------------------------------------------------------------

# Liberty gives every cell a fanout limit of 8, which binds the tree too
set clock_buffers       {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set clock_root_buffer   sg13g2_buf_16

# Left to itself the tree builder takes sg13g2_buf_16 for every buffer,
# whose 17 fF input and own internal power made the tree 23.8 mW of the
# 63.6 mW of release 1.1. Leaves of eight clock pins need no more than
# sg13g2_buf_4, and the branches above them sg13g2_buf_8.
set clock_sink_buffer   sg13g2_buf_4
set clock_tree_buffer   sg13g2_buf_8
set clock_cluster_size  8
set clock_cluster_span  60.0
set clock_buffer_span   100.0

# SRAM clock pins lead the registers that drive and capture them, since the
# macro inputs need 0.3 to 1.0 ns of hold at the slow corner
set sram_clock_lead     0.50
set sram_clock_buffer   sg13g2_buf_4
set sram_clock_taps     6

set hold_margin         0.05

# Routed and extracted, the locator's long nets read 0.18 ns worse than the
# global-route estimate (-0.120 to -0.298 ns), so setup is repaired with
# this margin after the tree and at global route
set setup_margin        0.15

# ---------------------------------------------------------------------------
# Routing
# ---------------------------------------------------------------------------

# Share of each layer's tracks withheld from global routing. Metal2 carries
# the pin access of the cells and the SRAM pins, so it is kept the freest.
set layer_adjustments {
    Metal2  0.65
    Metal3  0.50
    Metal4  0.15
    Metal5  0.15
}

set antenna_diode       sg13g2_antennanp
set antenna_margin      30
set antenna_iterations  5
# Rounds of routing again the signal nets that a stage left with no wire
# (routing.tcl, route_unrouted); a net still without wire stops the stage
set unrouted_rounds     2
# Route guides for such a net: pin layer, upright layer, level layer
set unrouted_guide_layers {Metal1 Metal2 Metal3}

# No decap cells: on this kit they break M1.b beside some cells
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

set route_bottom_layer  Metal1
set route_top_layer     TopMetal1

# ---------------------------------------------------------------------------
# Extraction
# ---------------------------------------------------------------------------

# The kit's extraction rules are nominal, and its max and min rule sets lie
# about 11% either side of them in capacitance; the slow and fast corners
# scale the extracted capacitance by that spread
set extraction_rules    $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
set capacitance_scale   {slow 1.12 fast 0.88}

# ---------------------------------------------------------------------------
# Chip supply straps
# ---------------------------------------------------------------------------

# The chip grid's TopMetal2 straps run east to west over the block, one VDD
# and one VSS every pitch, as in the platform's own chip grid
set chip_strap_pitch    75.60
set chip_strap_offset   {VDD 13.60 VSS 51.40}
