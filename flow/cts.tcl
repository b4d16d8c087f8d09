# ---------------------------------------------------------------------------
# cts.tcl   Clock trees, SRAM clock lead and timing repair
# ---------------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]
source $flow_scripts/clock_arrivals.tcl
open_checkpoint detail_place {slow fast}
read_constraints constraints/$design.flow.sdc
set_wire_parasitics
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ---------------------------------------------------------------------------
# SRAM clock pins off the tree
# ---------------------------------------------------------------------------

# The tree builder would balance the SRAM clock pins with the registers. They
# are taken off here and hung on the finished tree of their own clock gate,
# ahead of their registers.
set sram_ports {}
foreach entry [sram_clock_pins] {
    lassign $entry inst name
    set iterm [$inst findITerm $name]
    dict lappend sram_ports [list [$inst getName] [[$iterm getNet] getName]] $name
    $iterm disconnect
}
if {![dict size $sram_ports]} {
    error "clocks: no SRAM clock pin found"
}
puts "clocks: [dict size $sram_ports] SRAM clock nets taken off the tree"

# ---------------------------------------------------------------------------
# Clock trees
# ---------------------------------------------------------------------------

# Dummy loads stop the tree builder with two corners loaded (CTS-0118, no
# physical master for the dummy inverter), so none are added
clock_tree_synthesis \
    -buf_list                     $clock_buffers \
    -root_buf                     $clock_root_buffer \
    -sink_clustering_enable \
    -sink_clustering_size         $clock_cluster_size \
    -sink_clustering_max_diameter $clock_cluster_span \
    -distance_between_buffers     $clock_buffer_span \
    -sink_clustering_buffer       $clock_sink_buffer \
    -tree_buf                     $clock_tree_buffer \
    -repair_clock_nets \
    -dont_use_dummy_load

# Port budgets now count from the registers' mean clock arrival
set ::clock_tree_built 1
read_constraints constraints/$design.flow.sdc
estimate_parasitics -placement

# ---------------------------------------------------------------------------
# SRAM clock pins on the register tree
# ---------------------------------------------------------------------------

# Taps are tree nets only. An SRAM clock buffer hung before is no tap: in a
# trial with a 300 um buffer distance the template SRAM was hung on another
# SRAM's clock net and ended with a lead of 0.076 ns.
proc clock_tree_nets {root} {
    set nets    {}
    set pending [list $root]
    while {[llength $pending]} {
        set pending [lassign $pending net]
        lappend nets $net
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[string match sram_clock_buffer_* [$inst getName]]} {
                continue
            }
            if {[$iterm isInputSignal] && [string match sg13g2_buf_* [[$inst getMaster] getName]]} {
                lappend pending [[$inst findITerm X] getNet]
            }
        }
    }
    return $nets
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc late_arrival_at {iterm clock corner} {
    set pin [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    set arrivals [late_clock_arrival $pin]
    if {![dict exists $arrivals $clock $corner]} {
        error "clocks: no $clock arrival at [sta::get_full_name $pin]"
    }
    return [dict get $arrivals $clock $corner]
}

# Each SRAM port gets a buffer beside its clock pins. Taps on the tree of the
# port's own clock gate that arrive before the target are tried from the
# nearest, and the tap whose arrival at the pins comes closest to the target
# is kept.
set buffer_master [[ord::get_db] findMaster $sram_clock_buffer]
set max_loads     [expr {$clock_cluster_size - 1}]
set index         0
set hung          {}
sta::worst_slack_cmd max

dict for {key names} $sram_ports {
    lassign $key name root_name
    set inst      [$block findInst $name]
    set root      [$block findNet $root_name]
    set prefix    [lindex [split [lindex $names 0] _] 0]_
    set registers [sram_port_registers $inst $prefix]
    set clock     [lindex [dict keys [late_clock_arrival [lindex $registers 0]]] 0]
    set reference [mean_late_arrival $registers slow]
    set target    [expr {$reference - $sram_clock_lead}]

    set x 0.0
    set y 0.0
    foreach pin $names {
        set box [[$inst findITerm $pin] getBBox]
        set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0 / [llength $names]}]
        set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0 / [llength $names]}]
    }
    set macro_box [$inst getBBox]
    set clearance [expr {round(($macro_halo + $row_height) * $dbu)}]
    if {$y - [$macro_box yMin] < [$macro_box yMax] - $y} {
        set y [expr {[$macro_box yMin] - $clearance}]
    } else {
        set y [expr {[$macro_box yMax] + $clearance}]
    }

    set buffer [odb::dbInst_create $block $buffer_master sram_clock_buffer_$index]
    set net    [odb::dbNet_create $block sram_clock_$index]
    $net setSigType CLOCK
    [$buffer findITerm X] connect $net
    foreach pin $names {
        [$inst findITerm $pin] connect $net
    }
    $buffer setLocation [expr {round($x)}] [expr {round($y)}]
    $buffer setPlacementStatus PLACED
    set sram_pin [$inst findITerm [lindex $names 0]]

    set candidates {}
    foreach tap [clock_tree_nets $root] {
        set driver [net_driver $tap]
        if {$driver eq "NULL" || [llength [$tap getITerms]] - 1 > $max_loads} {
            continue
        }
        set arrival [late_arrival_at $driver $clock slow]
        if {$arrival > $target - 0.05 || $arrival < $target - 2 * $sram_clock_lead} {
            continue
        }
        lassign [$driver getAvgXY] found driver_x driver_y
        set distance [expr {(abs($driver_x - $x) + abs($driver_y - $y)) / $dbu}]
        lappend candidates [list $distance $tap]
    }
    if {![llength $candidates]} {
        error "clocks: no tap on the tree of $root_name arrives before [format %.3f $target] ns"
    }

    set best {}
    foreach candidate [lrange [lsort -real -index 0 $candidates] 0 [expr {$sram_clock_taps - 1}]] {
        lassign $candidate distance tap
        [$buffer findITerm A] connect $tap
        estimate_parasitics -placement
        sta::worst_slack_cmd max
        set arrival [late_arrival_at $sram_pin $clock slow]
        set error   [expr {abs($arrival - $target)}]
        if {![llength $best] || $error < [lindex $best 0]} {
            set best [list $error $tap $arrival $distance]
        }
        [$buffer findITerm A] disconnect
    }
    lassign $best error tap arrival distance
    [$buffer findITerm A] connect $tap
    lappend hung [format "%-34s %-12s %-40s %7.1f %9.3f %9.3f" $name [join $names ,] [$tap getName] \
        $distance $arrival [expr {$reference - $arrival}]]
    puts [format "clocks: %s %s on %s, lead %.3f ns at the slow corner" $name [join $names ,] \
        [$tap getName] [expr {$reference - $arrival}]]
    incr index
}

set file [open $flow_dir/reports/sram_clocks.rpt w]
puts $file [format "%-34s %-12s %-40s %7s %9s %9s" macro pins tap um arrival lead]
puts $file [join $hung \n]
close $file

# ---------------------------------------------------------------------------
# Timing repair
# ---------------------------------------------------------------------------

detailed_placement
estimate_parasitics -placement
report_corner_slacks "cts before repair"

repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup -skip_last_gasp -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin

detailed_placement
optimize_mirroring
check_placement -verbose

global_connect
check_supplies
check_constraints
estimate_parasitics -placement

set summary [report_clock_arrivals $flow_dir/reports/cts.clocks.rpt]
dict for {clock corners} $summary {
    dict for {corner values} $corners {
        puts [format "clocks: %s %s insertion %.3f ns, register spread %.3f ns" $clock $corner {*}$values]
    }
}
report_corner_slacks cts

save_checkpoint cts
