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

# The first places follow a cell's neighbours only as far as they were
# placed before it, so the cones are pulled together in a few passes, each
# cell to the mean of its nets' centres. In trial eco1-6 new gates on the
# worst path still drove 0.06 to 0.07 pF of wire.
set relax_passes 8
for {set pass 0} {$pass < $relax_passes} {incr pass} {
    foreach inst $eco_new_cells {
        set xs 0
        set ys 0
        set count 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial] || [$net getITermCount] > 16} {
                continue
            }
            set center [eco_net_center $net $inst]
            if {[llength $center]} {
                incr xs [lindex $center 0]
                incr ys [lindex $center 1]
                incr count
            }
        }
        if {$count > 0} {
            $inst setLocation [expr {$xs / $count}] [expr {$ys / $count}]
        }
    }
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
# Reset and scan enable of the new flops
# ---------------------------------------------------------------------------

# The new flops take their reset and scan enable from buffers of their own,
# each placed beside the driver of the nearest copy of the net that a buf_8
# or buf_16 drives, so that the 1.0 net gains one pin and no wire. With the
# flops on the buf_2 leaves of the reset tree, 1.0 recovery paths from
# rst_n ran 1.1 ns late, and with the buffers among the flops, 0.09 ns
# late. The repair may not change those nets, but buffers the new ones.
set group_size     7
set feed_buffer    sg13g2_buf_4
set feed_index     0

# Groups of up to group_size flops of one unit, each the leftmost flop
# left and its nearest neighbours
proc flop_groups {flops} {
    set groups {}
    while {[llength $flops]} {
        set first [lindex [lsort -command {apply {{a b} {
            expr {[lindex [eco_center $a] 0] - [lindex [eco_center $b] 0]}
        }}} $flops] 0]
        set unit [lindex [split [$first getName] .] 0]
        set here [eco_center $first]
        set near {}
        foreach flop $flops {
            if {[lindex [split [$flop getName] .] 0] eq $unit} {
                lappend near [list [eco_distance $here [eco_center $flop]] $flop]
            }
        }
        set group {}
        foreach pair [lrange [lsort -integer -index 0 $near] 0 [expr {$::group_size - 1}]] {
            lappend group [lindex $pair 1]
        }
        set left {}
        foreach flop $flops {
            if {$flop ni $group} {
                lappend left $flop
            }
        }
        set flops $left
        lappend groups $group
    }
    return $groups
}

# The group's pins move to the output of a new buffer beside the driver of
# the nearest strong copy among the candidate nets
proc feed_group {group pin candidates} {
    set xs 0
    set ys 0
    foreach flop $group {
        incr xs [lindex [eco_center $flop] 0]
        incr ys [lindex [eco_center $flop] 1]
    }
    set center [list [expr {$xs / [llength $group]}] [expr {$ys / [llength $group]}]]

    set source ""
    foreach net $candidates {
        set driver [eco_driver $net]
        if {$driver eq "NULL" || [llength [eco_loads $net]] >= $::choice_fanout ||
            ![regexp {_(8|16)$} [[[$driver getInst] getMaster] getName]]} {
            continue
        }
        set distance [eco_distance $center [eco_center [$driver getInst]]]
        if {$source eq "" || $distance < $source_distance} {
            set source $net
            set source_distance $distance
        }
    }
    if {$source eq ""} {
        error "eco: no strong copy has room for $pin of [[lindex $group 0] getName]"
    }

    set index  $::feed_index
    set buffer [eco_create_cell $::feed_buffer eco1_feed_buffer_$index]
    set output [odb::dbNet_create $::block eco1_feed_net_$index]
    $buffer setLocation {*}[eco_center [[eco_driver $source] getInst]]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $source
    [$buffer findITerm X] connect $output
    eco_touch $source
    eco_touch $output
    foreach flop $group {
        set iterm [$flop findITerm $pin]
        eco_touch [$iterm getNet]
        $iterm disconnect
        $iterm connect $output
    }
    lappend ::eco_new_cells $buffer
    puts "eco: feed buffer $index on [$source getName] for $pin of [llength $group] flops,\
          [expr {$source_distance / $::dbu}] um from its source"
    incr ::feed_index
}

# The nets below a net through buffers, the net itself included
proc buffer_tree {net} {
    set nets  {}
    set queue [list $net]
    while {[llength $queue]} {
        set net   [lindex $queue 0]
        set queue [lrange $queue 1 end]
        if {$net in $nets} {
            continue
        }
        lappend nets $net
        foreach iterm [eco_loads $net] {
            if {[string match sg13g2_buf* [[[$iterm getInst] getMaster] getName]]} {
                foreach output [[$iterm getInst] getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend queue [$output getNet]
                    }
                }
            }
        }
    }
    return $nets
}

# The top of the buffer tree that a net belongs to
proc buffer_root {net} {
    while 1 {
        set driver [eco_driver $net]
        if {$driver eq "NULL" || ![string match sg13g2_buf* [[[$driver getInst] getMaster] getName]]} {
            return $net
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
}

set flop_groups [flop_groups $eco_new_flops]
foreach group $flop_groups {
    set candidates {}
    foreach name [dict get $eco_choices [[lindex $group 0] getName]/RESET_B] {
        set net [$block findNet $name]
        if {$net ne "NULL"} {
            lappend candidates $net
        }
    }
    feed_group $group RESET_B $candidates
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
        set net [eco_find_net $leaf]
        # Every load counts toward the fanout limit, buffers of the tree too
        if {[llength [eco_loads $net]] >= $clock_fanout} {
            continue
        }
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

# Scan enable as the reset, from the tree of the net that the chain gave
foreach group $flop_groups {
    set root [buffer_root [[[lindex $group 0] findITerm SCE] getNet]]
    feed_group $group SCE [buffer_tree $root]
}

# ---------------------------------------------------------------------------
# Loads of 1.0 nets
# ---------------------------------------------------------------------------

# New cells that read a 1.0 net do so through isolation buffers of up to
# eight loads each, so that the repair is free to buffer and size the new
# side. Each buffer sits beside the driver of the nearest net of the same
# buffer tree that has room for one more pin, so that the 1.0 net gains no
# wire and keeps the fanout limit of eight. Without the buffers, the new
# loads' wire on 1.0 nets that the repair may not change made 1.0 paths
# 0.32 ns late (into u_locator.in_data[20]); with one buffer on the net
# itself, eight 1.0 nets drove nine pins and one buffer drove sixteen.
# Clock, reset, scan enable and scan data pins are left as they are: the
# tree and the feed buffers serve the first three, and a scan input takes
# the place of a 1.0 one.
proc group_center {group} {
    set xs 0
    set ys 0
    foreach pair $group {
        lassign [eco_center [[lindex $pair 1] getInst]] x y
        incr xs $x
        incr ys $y
    }
    return [list [expr {$xs / [llength $group]}] [expr {$ys / [llength $group]}]]
}

proc nearest_with_room {nets center} {
    set best ""
    foreach net $nets {
        if {[llength [eco_loads $net]] >= $::choice_fanout} {
            continue
        }
        set distance [eco_distance $center [eco_center [[eco_driver $net] getInst]]]
        if {$best eq "" || $distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    return $best
}

# The 1.0 load pin of the nets with the most setup slack, timed on
# placement estimates of the edited block
proc roomiest_load {nets} {
    if {![info exists ::roomiest_timed]} {
        set ::clock_tree_built 1
        read_constraints constraints/$::design.flow.sdc
        set_wire_parasitics
        estimate_parasitics -placement
        set ::roomiest_timed 1
    }
    set best ""
    foreach net $nets {
        foreach iterm [eco_loads $net] {
            set inst [$iterm getInst]
            if {![dict exists $::start_cells [$inst getName]]} {
                continue
            }
            set slack [get_property [get_pins [$inst getName]/[[$iterm getMTerm] getName]] slack_max]
            if {$best eq "" || $slack > $best_slack} {
                set best [list $net $iterm]
                set best_slack $slack
            }
        }
    }
    return $best
}

set isolation_buffer sg13g2_buf_2
set isolated 0
set isolated_nets 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] ne "SIGNAL"} {
        continue
    }
    set driver [eco_driver $net]
    if {$driver eq "NULL" || ![dict exists $start_cells [[$driver getInst] getName]]} {
        continue
    }
    set new_loads {}
    foreach iterm [eco_loads $net] {
        set inst [$iterm getInst]
        if {[dict exists $start_cells [$inst getName]] || [string match eco1_feed_buffer_* [$inst getName]] ||
            [[$iterm getMTerm] getName] in {CLK RESET_B SCE SCD}} {
            continue
        }
        lappend new_loads [list [lindex [eco_center $inst] 0] $iterm]
    }
    if {![llength $new_loads]} {
        continue
    }
    foreach pair $new_loads {
        [lindex $pair 1] disconnect
    }
    eco_touch $net

    # Sources: the 1.0 nets of the net's buffer tree
    set sources {}
    foreach candidate [buffer_tree [buffer_root $net]] {
        set candidate_driver [eco_driver $candidate]
        if {$candidate_driver ne "NULL" && [dict exists $start_cells [[$candidate_driver getInst] getName]]} {
            lappend sources $candidate
        }
    }

    set new_loads [lsort -integer -index 0 $new_loads]
    while {[llength $new_loads]} {
        set group [lrange $new_loads 0 [expr {$choice_fanout - 1}]]
        set source [nearest_with_room $sources [group_center $group]]
        set moved ""
        if {$source eq ""} {
            # A full tree: its 1.0 load with the most setup slack moves
            # behind the buffer to make room, with one new load fewer
            if {[llength $group] >= $choice_fanout} {
                set group [lrange $group 0 end-1]
            }
            lassign [roomiest_load $sources] source moved
            $moved disconnect
            puts "eco: the tree of [$net getName] is full, [[$moved getInst] getName] moves behind an isolation buffer"
        }
        set new_loads [lrange $new_loads [llength $group] end]

        set buffer [eco_create_cell $isolation_buffer eco1_isolation_buffer_$isolated]
        set output [odb::dbNet_create $block eco1_isolation_net_$isolated]
        $buffer setLocation {*}[eco_center [[eco_driver $source] getInst]]
        $buffer setPlacementStatus PLACED
        [$buffer findITerm A] connect $source
        [$buffer findITerm X] connect $output
        foreach pair $group {
            [lindex $pair 1] connect $output
        }
        if {$moved ne ""} {
            $moved connect $output
        }
        eco_touch $source
        eco_touch $output
        lappend eco_new_cells $buffer
        incr isolated
    }
    incr isolated_nets
}
puts "eco: $isolated_nets 1.0 nets feed new cells through $isolated isolation buffers"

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
set spef_dir $::env(ECO_SPEF)
touch_new_cells
estimate_touched
report_corner_slacks "eco1 before repair"

# The 1.0 paths keep their own slack, and the repair can only change new
# cells. The setup margin covers the routing of the new nets: in trial
# eco1-4 the sign-off's extraction read 0.38 ns worse than this estimate.
# A second round starts from legal places: in trial eco1-6 legalization
# after one round cost the worst path 0.16 ns
foreach round {1 2} {
    repair_new 0.40 0.05 0
    legalize_new
    touch_new_cells
    estimate_touched
    report_corner_slacks "eco1 after repair round $round"
}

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
