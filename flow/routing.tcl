# ---------------------------------------------------------------------------
# routing.tcl   Fill, detailed routing and antenna repair, shared by the
#               detailed-route and ECO stages
# ---------------------------------------------------------------------------

# Fill goes in before routing, so that the router sees the fill cells'
# Metal1 rails and leaves them clean
proc place_fill {} {
    filler_placement $::fill_cells
    global_connect
    check_supplies
}

# The router has no query for its result, so the count of its last
# iteration is read from its report; none read stops the stage
proc route {drc_report} {
    tee -variable messages [list detailed_route -output_drc $drc_report -verbose 1]
    set counts [regexp -all -inline -line {Number of violations = (\d+)} $messages]
    if {![llength $counts]} {
        error "route: no violation count in the router's report"
    }
    set markers [lindex $counts end]
    puts "route: $markers DRC markers after detailed routing"
    return $markers
}

# Fill, route, and repair antennas in rounds: a diode needs free sites, so
# the fill is taken out for each round and put back before the router runs
# again. Nets left with no wire are then routed again, the placement,
# supplies, grid and macros are checked, and {markers antenna_nets}
# returned.
proc route_and_repair {drc_report antenna_report} {
    file delete -force $drc_report $antenna_report
    place_fill
    set markers [route $drc_report]
    for {set round 1} {[check_antennas] > 0 && $round <= $::antenna_iterations} {incr round} {
        remove_fillers
        repair_antennas $::antenna_diode -ratio_margin $::antenna_margin
        place_fill
        set markers [route $drc_report]
    }

    for {set round 1} {[llength [set unrouted [unrouted_nets]]] && $round <= $::unrouted_rounds} {incr round} {
        set markers [route_unrouted $unrouted $drc_report]
    }

    check_placement -verbose
    check_supplies
    foreach net {VDD VSS} {
        check_power_grid -net $net
    }
    check_macros

    set antenna_nets [check_antennas -report_file $antenna_report]
    puts "route: $antenna_nets nets break the antenna rules"
    check_routed_nets
    return [list $markers $antenna_nets]
}

# Signal nets with more than one pin and no wire
proc unrouted_nets {} {
    set unrouted {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
        if {$pins > 1 && [$net getWire] eq "NULL"} {
            lappend unrouted $net
        }
    }
    return $unrouted
}

# The router can leave a net without any wire and still report no DRC
# marker: in run signoff-7 the antenna repair put a diode on a three-pin
# net, took that net's wire away and routed a seven-pin net again
# globally in its place, so the diode's net had neither wire nor route
# guide and the next detailed route passed it by. The incremental global
# router does not take up such a net (it rerouted none when one of its
# pins was taken off and put back), so each one gets route guides here in
# the form that the global router writes, and the detailed router runs
# again: at each pin's gcell the pin layer with a via up to the upright
# layer, a run on the level layer from the pin's gcell to the column of
# the first pin, and an upright trunk along that column.
proc route_unrouted {nets drc_report} {
    puts "route: [llength $nets] nets have no wire, routed again: [lrange [lmap net $nets {$net getName}] 0 9]"
    set block [ord::get_db_block]
    set tech  [ord::get_db_tech]
    lassign [lmap name $::unrouted_guide_layers {$tech findLayer $name}] pin_layer upright level
    if {[$upright getDirection] ne "VERTICAL" || [$level getDirection] ne "HORIZONTAL"} {
        error "route: guide layers $::unrouted_guide_layers are not pin, upright and level layers"
    }
    set grid   [$block getGCellGrid]
    set grid_x [$grid getGridX]
    set grid_y [$grid getGridY]
    set die    [$block getDieArea]
    foreach net $nets {
        foreach guide [$net getGuides] {
            odb::dbGuide_destroy $guide
        }
        set cells {}
        foreach term [concat [$net getITerms] [$net getBTerms]] {
            set box [$term getBBox]
            lappend cells [list [gcell_span $grid_x [$box xCenter] [$die xMax]] \
                                [gcell_span $grid_y [$box yCenter] [$die yMax]]]
        }
        lassign [lindex $cells 0 0] trunk_x0 trunk_x1
        set trunk_y0 [$die yMax]
        set trunk_y1 0
        foreach cell $cells {
            lassign $cell span_x span_y
            lassign $span_x x0 x1
            lassign $span_y y0 y1
            set guide [odb::dbGuide_create $net $pin_layer $upright [odb::new_Rect $x0 $y0 $x1 $y1] 0]
            $guide setIsConnectedToTerm 1
            odb::dbGuide_create $net $upright $level [odb::new_Rect $x0 $y0 $x1 $y1] 0
            odb::dbGuide_create $net $level $level \
                [odb::new_Rect [expr {min($x0, $trunk_x0)}] $y0 [expr {max($x1, $trunk_x1)}] $y1] 0
            odb::dbGuide_create $net $upright $level [odb::new_Rect $trunk_x0 $y0 $trunk_x1 $y1] 0
            set trunk_y0 [expr {min($trunk_y0, $y0)}]
            set trunk_y1 [expr {max($trunk_y1, $y1)}]
        }
        odb::dbGuide_create $net $upright $upright [odb::new_Rect $trunk_x0 $trunk_y0 $trunk_x1 $trunk_y1] 0
        puts [format "route: %s guided over %d pins, trunk at x %.2f um from y %.2f to %.2f um" [$net getName] \
            [llength $cells] [expr {$trunk_x0 / 1000.0}] [expr {$trunk_y0 / 1000.0}] [expr {$trunk_y1 / 1000.0}]]
    }
    return [route $drc_report]
}

# The gcell that holds a coordinate, as {low high}
proc gcell_span {lines value limit} {
    set low [lindex $lines 0]
    foreach line $lines {
        if {$line > $value} {
            return [list $low $line]
        }
        set low $line
    }
    return [list $low $limit]
}

# Every signal net with more than one pin must carry a wire
proc check_routed_nets {} {
    set unrouted [lmap net [unrouted_nets] {$net getName}]
    if {[llength $unrouted]} {
        error "route: [llength $unrouted] nets have no wire: [lrange $unrouted 0 9]"
    }
    puts "route: every signal net with more than one pin has a wire"
}

# The global router takes a TopMetal1 track beside a supply stripe for free
# when the stripe covers only part of it, yet a wire there would short the
# stripe or break its spacing: in detailed routing the leftover shorts were
# all signal wires on TopMetal1 against the stripes' edges. For global
# routing alone, an obstruction covers every track centre that a wire
# cannot take beside each stripe (stripe edge plus spacing plus half a
# wire); remove_guards takes them out before the database is saved, so the
# detailed router keeps the true rule against the stripe itself.
proc guard_supply_stripes {} {
    set block     [ord::get_db_block]
    set top_layer [[ord::get_db_tech] findLayer $::supply_layer]
    set dbu       [$block getDbUnitsPerMicron]
    set band      [expr {[$top_layer getSpacing] + [$top_layer getWidth] / 2 - round(0.01 * $dbu)}]
    set guards {}
    foreach net_name {VDD VSS} {
        foreach swire [[$block findNet $net_name] getSWires] {
            foreach wire [$swire getWires] {
                if {[$wire isVia] || [$wire getTechLayer] ne $top_layer || [$wire getDY] <= [$wire getDX]} {
                    continue
                }
                lappend guards [odb::dbObstruction_create $block $top_layer \
                    [expr {[$wire xMin] - $band}] [$wire yMin] [expr {[$wire xMax] + $band}] [$wire yMax]]
            }
        }
    }
    if {![llength $guards]} {
        error "route: no upright $::supply_layer stripe found to guard"
    }
    puts [format "route: %d %s stripes guarded by %.2f um for global routing" \
        [llength $guards] $::supply_layer [expr {double($band) / $dbu}]]
    return $guards
}

proc remove_guards {guards} {
    foreach guard $guards {
        odb::dbObstruction_destroy $guard
    }
    puts "route: [llength $guards] stripe guards removed"
}
