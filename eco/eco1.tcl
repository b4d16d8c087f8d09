# ---------------------------------------------------------------------------
# eco1.tcl   Functional ECO of release 1.0 to release 1.1
# ---------------------------------------------------------------------------

# The routed 1.0 block takes the new cones that eco/netlist_eco.py found.
# Every 1.0 cell keeps its place and size: only new cells are placed and
# repaired, and only the nets whose pins changed are routed again.

source [file join [file dirname [info script]] .. flow setup.tcl]
source $flow_scripts/extraction.tcl
source $flow_scripts/routing.tcl
set eco_scripts [file dirname [info script]]
source $eco_scripts/eco_common.tcl

set base_db   $::env(ECO_BASE)
set edits     $::env(ECO_EDITS)
set eco_dir   $flow_dir/eco
set report    $flow_dir/reports/eco1.txt
file mkdir $eco_dir $flow_dir/reports

read_db $base_db
read_libraries {slow fast}
set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells

set start_cells {}
foreach inst [$block getInsts] {
    dict set start_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# Global routing tracks the edits from here on, with the adjustments and
# stripe guards of its own stage
remove_fillers
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
set guards [guard_supply_stripes]
global_route -start_incremental

# ---------------------------------------------------------------------------
# Netlist
# ---------------------------------------------------------------------------

set eco_moved_pins     {}
set eco_removed_diodes {}
source $edits
set removed [eco_remove_dead]
puts "eco: [llength $eco_new_cells] cells added ([llength $eco_new_flops] flops),\
      [llength $removed] dead cells and [llength $eco_removed_diodes] of their diodes removed,\
      [dict size $eco_moved_pins] pins moved"

# ---------------------------------------------------------------------------
# First places
# ---------------------------------------------------------------------------

# A new cell starts at the mean of its placed neighbours' places; cells
# whose neighbours are all new wait for a later round
set unplaced $eco_new_cells
set wide_net 16
for {set round 0} {[llength $unplaced] && $round < 64} {incr round} {
    set waiting {}
    foreach inst $unplaced {
        set xs 0
        set ys 0
        set count 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            # Wide nets such as the resets say nothing about where a cell belongs
            if {$net eq "NULL" || [$net isSpecial] || [$net getITermCount] > $wide_net} {
                continue
            }
            set center [eco_net_center $net $inst]
            if {[llength $center]} {
                incr xs [lindex $center 0]
                incr ys [lindex $center 1]
                incr count
            }
        }
        if {$count == 0} {
            lappend waiting $inst
            continue
        }
        $inst setLocation [expr {$xs / $count}] [expr {$ys / $count}]
        $inst setPlacementStatus PLACED
    }
    # Cells tied to wide nets alone take them once nothing else is left
    if {[llength $waiting] == [llength $unplaced]} {
        set wide_net 1000000
    }
    set unplaced $waiting
}
if {[llength $unplaced]} {
    error "eco: [llength $unplaced] new cells have no placed neighbour, e.g. [[lindex $unplaced 0] getName]"
}

# Pins with equal nets to choose from take the nearest that drives fewer
# than choice_fanout pins from a driver stronger than the weakest size.
# The reset tree's leaves are buf_1 cells that 1.0 loaded up to its
# recovery limit: in the first trial, four more flops on one of them made
# a 1.0 reset path 0.53 ns late.
set choice_fanout 8
foreach {key names} $eco_choices {
    set slash [string last / $key]
    set inst  [$block findInst [string range $key 0 [expr {$slash - 1}]]]
    set pin   [string range $key [expr {$slash + 1}] end]
    set here  [eco_center $inst]
    set best  ""
    set best_distance 0
    foreach name $names {
        # A net of the old cones may be gone with them
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            continue
        }
        set driver [eco_driver $net]
        if {$driver eq "NULL"} {
            set center [eco_net_center $net $inst]
        } else {
            set center [eco_center [$driver getInst]]
        }
        if {![llength $center]} {
            continue
        }
        # A copy that drives many pins already is passed over, so that the
        # new loads spread over the 1.0 buffer tree of such a net
        set distance [eco_distance $here $center]
        set weak [expr {$driver ne "NULL" && [string match *_1 [[[$driver getInst] getMaster] getName]]}]
        if {[llength [eco_loads $net]] >= $choice_fanout || $weak} {
            set distance [expr {$distance + 1000000000}]
        }
        if {$best eq "" || $distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    set iterm [$inst findITerm $pin]
    if {$best ne "" && $best ne [$iterm getNet]} {
        eco_touch [$iterm getNet]
        $iterm disconnect
        $iterm connect $best
        eco_touch $best
    }
}

# ---------------------------------------------------------------------------
# Clock and scan of the new flops
# ---------------------------------------------------------------------------

# The leaf nets of the tree below a clock gate or clock port, with the
# number of clock pins that each drives
proc clock_leaves {root_net} {
    set leaves {}
    set queue [list $root_net]
    while {[llength $queue]} {
        set net   [lindex $queue 0]
        set queue [lrange $queue 1 end]
        set sinks 0
        foreach iterm [eco_loads $net] {
            set master [[$iterm getInst] getMaster]
            if {[string match sg13g2_buf* [$master getName]] || [string match sg13g2_inv* [$master getName]]} {
                foreach output [[$iterm getInst] getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend queue [$output getNet]
                    }
                }
            } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
                incr sinks
            }
        }
        if {$sinks > 0} {
            dict set leaves [$net getName] $sinks
        }
    }
    return $leaves
}

# The chain that a flop shifts into, found by following its scan output
# through buffers to a scan_out port
proc chain_of {flop} {
    set queue [list [[$flop findITerm Q] getNet]]
    set seen  {}
    while {[llength $queue]} {
        set net   [lindex $queue 0]
        set queue [lrange $queue 1 end]
        if {[dict exists $seen [$net getName]]} {
            continue
        }
        dict set seen [$net getName] 1
        foreach bterm [$net getBTerms] {
            if {[regexp {^scan_out\[(\d+)\]$} [$bterm getName] -> index]} {
                return $index
            }
        }
        foreach iterm [eco_loads $net] {
            set inst [$iterm getInst]
            set pin  [[$iterm getMTerm] getName]
            if {$pin eq "SCD"} {
                lappend queue [[$inst findITerm Q] getNet]
            } elseif {[string match sg13g2_buf* [[$inst getMaster] getName]] ||
                      [string match sg13g2_dlygate* [[$inst getMaster] getName]]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend queue [$output getNet]
                    }
                }
            }
        }
    }
    error "eco: the scan output of [$flop getName] reaches no scan_out port"
}

set clock_fanout 8
set chain_added  {}
foreach flop $eco_new_flops {
    set name   [$flop getName]
    set source [dict get $eco_flop_clock $name]
    if {$source eq "" || $source eq "port"} {
        error "eco: the clock of $name is not a clock gate's output"
    }
    set gate [$block findInst [string map [list "\[" "\\\[" "\]" "\\\]"] $source]]
    if {$gate eq "NULL"} {
        error "eco: clock gate $source of $name is not in the database"
    }
    set leaves [clock_leaves [[$gate findITerm GCLK] getNet]]
    set here [eco_center $flop]
    set best ""
    foreach {leaf sinks} $leaves {
        if {$sinks >= $clock_fanout} {
            continue
        }
        set net [eco_find_net $leaf]
        set distance [eco_distance $here [eco_center [[eco_driver $net] getInst]]]
        if {$best eq "" || $distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "eco: no leaf of $source has room for $name"
    }
    [$flop findITerm CLK] connect $best
    eco_touch $best

    # The nearest flop of the same tree takes the new flop ahead of itself
    # on its chain
    set next ""
    foreach {leaf sinks} $leaves {
        foreach iterm [eco_loads [eco_find_net $leaf]] {
            set other [$iterm getInst]
            if {$other eq $flop || [[$iterm getMTerm] getName] ne "CLK" || ![dict exists $start_cells [$other getName]]} {
                continue
            }
            # The first flop of a chain keeps its place, so the chain report's
            # first and last flops stay true
            if {[llength [[[$other findITerm SCD] getNet] getBTerms]]} {
                continue
            }
            set distance [eco_distance $here [eco_center $other]]
            if {$next eq "" || $distance < $next_distance} {
                set next $other
                set next_distance $distance
            }
        }
    }
    set scan_in  [[$next findITerm SCD] getNet]
    dict incr chain_added [chain_of $next]
    set scan_out [[$flop findITerm Q] getNet]
    [$flop findITerm SCD] connect $scan_in
    [$flop findITerm SCE] connect [[$next findITerm SCE] getNet]
    [$next findITerm SCD] disconnect
    [$next findITerm SCD] connect $scan_out
    foreach net [list $scan_in $scan_out [[$next findITerm SCE] getNet]] {
        eco_touch $net
    }
    puts "eco: $name on [$best getName] ahead of [$next getName] in its chain"
}

# The chain report of 1.0 with the new lengths, for the scan shift check
set file [open $::env(ECO_BASE_CHAINS)]
set lines [split [string trimright [read $file]] \n]
close $file
set file [open $flow_dir/reports/scan_chains.rpt w]
puts $file [lindex $lines 0]
foreach line [lrange $lines 1 end] {
    if {![regexp {^(\d+)(\s+)(\S+)(\s+)(\d+)(.*)$} $line -> index gap1 clock gap2 flops rest]} {
        error "eco: unread line in $::env(ECO_BASE_CHAINS): $line"
    }
    set added [expr {[dict exists $chain_added $index] ? [dict get $chain_added $index] : 0}]
    puts $file [format "%s%s%s%s%d%s" $index $gap1 $clock $gap2 [expr {$flops + $added}] $rest]
    puts "eco: chain $index has [expr {$flops + $added}] flops, $added new"
}
close $file

# ---------------------------------------------------------------------------
# Legal places
# ---------------------------------------------------------------------------

legalize_new

# ---------------------------------------------------------------------------
# Repair on the sign-off's parasitics
# ---------------------------------------------------------------------------

set ::clock_tree_built 1
read_constraints constraints/$design.flow.sdc
set_wire_parasitics
estimate_all
report_corner_slacks "eco1 before repair"

# The 1.0 paths keep their own slack, and the repair can only change new
# cells. The setup margin covers the routing of the new nets, which the
# estimate reads short by up to 0.2 ns on the 1.0 block
repair_new 0.20 0.05
legalize_new
report_corner_slacks "eco1 after repair"

# ---------------------------------------------------------------------------
# Routing of the touched nets
# ---------------------------------------------------------------------------

touch_new_cells
lassign [route_touched eco1] markers antenna_nets cleared
save_checkpoint eco1_route
if {$markers > 0 || $antenna_nets > 0} {
    error "eco: $markers DRC markers and $antenna_nets antenna nets remain, see the eco1 reports"
}

# ---------------------------------------------------------------------------
# Record
# ---------------------------------------------------------------------------

lassign [compare_cells] added removed resized moved
set file [open $report w]
puts $file "eco1: cells added [llength $added], removed [llength $removed], resized [llength $resized], moved [llength $moved]"
puts $file "eco1: nets touched [dict size $eco_touched], wires cleared $cleared"
foreach {label names} [list added $added removed $removed resized $resized moved $moved] {
    foreach name [lsort $names] {
        puts $file "$label $name"
    }
}
close $file
set file [open $eco_dir/touched.txt w]
puts $file [join [lsort [dict keys $eco_touched]] \n]
close $file
puts "eco1: cells added [llength $added], removed [llength $removed], resized [llength $resized], moved [llength $moved]"
