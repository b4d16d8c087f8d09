# ---------------------------------------------------------------------------
# global_route.tcl   Global routing, antenna repair and routed timing
# ---------------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]
source $flow_scripts/clock_arrivals.tcl
source $flow_scripts/routing.tcl
open_checkpoint cts {slow fast}
set ::clock_tree_built 1
read_constraints constraints/$design.flow.sdc
set_wire_parasitics
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells

# ---------------------------------------------------------------------------
# Global routing
# ---------------------------------------------------------------------------

foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

# The SRAMs' Metal4 supply pins lie in the gaps between their obstruction
# strips, and both routers took those gaps for free track: signal wires
# across the input buffer shorted to VDD! and VSS! in detailed routing.
# A Metal4 routing obstruction over each macro closes the gaps.
set block  [ord::get_db_block]
set metal4 [[ord::get_db_tech] findLayer Metal4]
set closed 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        odb::dbObstruction_create $block $metal4 [$box xMin] [$box yMin] [$box xMax] [$box yMax]
        incr closed
    }
}
puts "route: Metal4 closed over $closed macros"

set guards [guard_supply_stripes]

# Overflow is reported rather than stopping the router, so that the
# congestion report is written; the stage then fails on it below
set congestion_report $flow_dir/reports/global_route.congestion.rpt
file delete -force $congestion_report
tee -variable messages [list global_route -allow_congestion -verbose -congestion_report_file $congestion_report]

# The router's final congestion table is read, since it has no query for
# the overflow; a missing table stops the stage like an overflow
proc check_overflow {messages step} {
    if {![regexp -line {^Total\s+\d+\s+\d+\s+\S+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)\s*$} $messages -> total]} {
        error "route: no overflow total in the router's report after $step"
    }
    puts "route: $step overflow $total"
    if {$total > 0} {
        error "route: $step leaves $total overflow, see $::congestion_report"
    }
}

check_overflow $messages "global route"

# ---------------------------------------------------------------------------
# Repair on routed wires
# ---------------------------------------------------------------------------

# Routed wires detour around the SRAM rows and read longer than placement
# estimates, so slew, capacitance and timing are repaired again here
estimate_parasitics -global_routing
report_corner_slacks "global_route before repair"

repair_design -slew_margin 20 -cap_margin 20
global_route -start_incremental
detailed_placement
tee -variable messages [list global_route -end_incremental -allow_congestion -verbose -congestion_report_file $congestion_report]
check_overflow $messages "design repair"

estimate_parasitics -global_routing
repair_timing -setup -skip_last_gasp -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
global_route -start_incremental
detailed_placement
tee -variable messages [list global_route -end_incremental -allow_congestion -verbose -congestion_report_file $congestion_report]
check_overflow $messages "timing repair"

# ---------------------------------------------------------------------------
# Antennas
# ---------------------------------------------------------------------------

repair_antennas $antenna_diode -iterations $antenna_iterations -ratio_margin $antenna_margin
check_placement -verbose
global_connect
check_supplies

global_route -start_incremental
tee -variable messages [list global_route -end_incremental -allow_congestion -verbose -congestion_report_file $congestion_report]
check_overflow $messages "antenna repair"

# ---------------------------------------------------------------------------
# Timing
# ---------------------------------------------------------------------------

estimate_parasitics -global_routing
check_constraints
set summary [report_clock_arrivals $flow_dir/reports/global_route.clocks.rpt]
dict for {clock corners} $summary {
    dict for {corner values} $corners {
        puts [format "clocks: %s %s insertion %.3f ns, register spread %.3f ns" $clock $corner {*}$values]
    }
}
report_corner_slacks global_route

# The stripe guards served global routing only
remove_guards $guards

# Placement view for the layout picture at this stage
write_def $flow_dir/global_route.def

save_checkpoint global_route
