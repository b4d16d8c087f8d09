# ---------------------------------------------------------------------------
# detail_route.tcl   Fill, detailed routing, antenna and final database
# ---------------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]
open_checkpoint global_route
set_routing_layers -signal $signal_layers -clock $clock_layers

set drc_report     $flow_dir/reports/detail_route.drc.rpt
set antenna_report $flow_dir/reports/detail_route.antenna.rpt
file delete -force $drc_report $antenna_report

# Fill goes in before routing, so that the router sees the fill cells'
# Metal1 rails and leaves them clean
proc place_fill {} {
    filler_placement $::fill_cells
    global_connect
    check_supplies
}

# The router has no query for its result, so the count of its last
# iteration is read from its report; none read stops the stage
proc route {} {
    tee -variable messages [list detailed_route -output_drc $::drc_report -verbose 1]
    set counts [regexp -all -inline -line {Number of violations = (\d+)} $messages]
    if {![llength $counts]} {
        error "route: no violation count in the router's report"
    }
    set ::markers [lindex $counts end]
    puts "route: $::markers DRC markers after detailed routing"
}

# ---------------------------------------------------------------------------
# Detailed routing
# ---------------------------------------------------------------------------

place_fill
route

# A diode needs free sites, so the fill is taken out for each round of
# repair and put back before the router runs again
for {set round 1} {[check_antennas] > 0 && $round <= $antenna_iterations} {incr round} {
    remove_fillers
    repair_antennas $antenna_diode -ratio_margin $antenna_margin
    place_fill
    route
}

# ---------------------------------------------------------------------------
# Checks
# ---------------------------------------------------------------------------

save_checkpoint detail_route

check_placement -verbose
check_supplies
foreach net {VDD VSS} {
    check_power_grid -net $net
}
check_macros

set antenna_nets [check_antennas -report_file $antenna_report]
puts "route: $antenna_nets nets break the antenna rules"

report_design_area

if {$markers > 0 || $antenna_nets > 0} {
    error "route: $markers DRC markers and $antenna_nets antenna nets remain, see $drc_report and $antenna_report"
}

# ---------------------------------------------------------------------------
# Final database
# ---------------------------------------------------------------------------

write_def $flow_dir/final.def.part
file rename -force $flow_dir/final.def.part $flow_dir/final.def
save_checkpoint final
