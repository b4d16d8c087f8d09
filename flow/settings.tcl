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
set cell_lib     $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$corner.lib
set sram_masters {
    RM_IHPSG13_2P_256x32_c2_bm_bist
    RM_IHPSG13_1P_256x64_c2_bm_bist
    RM_IHPSG13_1P_256x32_c2_bm_bist
}

set tie_high     {sg13g2_tiehi L_HI}
set tie_low      {sg13g2_tielo L_LO}
set clock_gate   sg13g2_slgcp_1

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

set signal_layers   Metal2-Metal5
set clock_layers    Metal2-Metal5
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
