# ---------------------------------------------------------------------------
# views.tcl   Hand-off views of the routed block
# ---------------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]

set view  $::env(VIEW)
set views $flow_dir/views
file mkdir $views

# ---------------------------------------------------------------------------
# Netlists, abstract and constraints
# ---------------------------------------------------------------------------

if {$view eq "netlist"} {
    open_checkpoint final {slow}
    set_wire_parasitics
    estimate_parasitics -placement

    # Fill cells have no function and no Liberty view
    write_verilog -remove_cells $fill_cells $views/$design.v
    write_verilog -remove_cells $fill_cells -include_pwr_gnd $views/$design.pg.v
    write_abstract_lef -bloat_occupied_layers $views/$design.lef

    set ::clock_tree_built 1
    read_constraints constraints/$design.func.sdc
    write_sdc -no_timestamp $views/$design.sdc

    puts "views: $design.v, $design.pg.v, $design.lef and $design.sdc in $views"
    exit
}

# ---------------------------------------------------------------------------
# Parasitics of one corner
# ---------------------------------------------------------------------------

lassign [corner_views $view] cell_corner sram_corner
open_checkpoint final [list $view]

source $flow_scripts/extraction.tcl
set spef [dict get [write_corner_spefs [list $view] $views/$design] $view]
read_spef $spef

# ---------------------------------------------------------------------------
# Liberty model of one corner
# ---------------------------------------------------------------------------

# One corner per session: with several loaded, the fast model would take the
# slow corner's clock to output
set ::timing_views    1
set ::clock_tree_built 1
read_constraints constraints/$design.func.sdc
report_corner_slacks "views $view"

write_timing_model -library_name ${design}_$cell_corner -cell_name $design $views/$design.$view.lib.part
file rename -force $views/$design.$view.lib.part $views/$design.$view.lib
puts "views: $design.$view.spef and $design.$view.lib in $views, capacitance scaled by [dict get $capacitance_scale $view]"
