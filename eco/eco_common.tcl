# ---------------------------------------------------------------------------
# eco_common.tcl   Netlist edits of the functional ECO
# ---------------------------------------------------------------------------

# Every net whose pins change is kept in eco_touched, so that its wires are
# cleared for routing and its parasitics are estimated rather than read
set eco_touched   {}
set eco_choices   {}
set eco_flop_clock {}

proc eco_touch {net} {
    if {$net ne "NULL"} {
        dict set ::eco_touched [$net getName] 1
    }
}

proc eco_find_net {name} {
    set net [$::block findNet $name]
    if {$net eq "NULL"} {
        error "eco: net $name is not in the database"
    }
    return $net
}

proc eco_create_cell {master_name name} {
    set master [$::db findMaster $master_name]
    if {$master eq "NULL"} {
        error "eco: no cell $master_name"
    }
    if {[$::block findInst $name] ne "NULL"} {
        error "eco: $name is in the database already"
    }
    return [odb::dbInst_create $::block $master $name]
}

# The first of the equal nets is connected; the others are kept, so that
# the pin can move to the nearest once the cell is placed
proc eco_connect {inst pin names} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "eco: [$inst getName] has no pin $pin"
    }
    set net [eco_find_net [lindex $names 0]]
    $iterm connect $net
    eco_touch $net
    if {[llength $names] > 1} {
        dict set ::eco_choices [$inst getName]/$pin $names
    }
}

proc eco_move_pin {inst_name pin names} {
    set inst [$::block findInst $inst_name]
    if {$inst eq "NULL"} {
        error "eco: no instance $inst_name"
    }
    set iterm [$inst findITerm $pin]
    set old   [$iterm getNet]
    if {$old ne "NULL" && [$old getName] in $names} {
        return
    }
    eco_touch $old
    $iterm disconnect
    eco_connect $inst $pin $names
    dict set ::eco_moved_pins $inst_name/$pin 1
}

# An output port takes its new function at the input of its port buffer
proc eco_move_port {port names} {
    set net [[$::block findBTerm $port] getNet]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set buffer [$iterm getInst]
            eco_move_pin [$buffer getName] A $names
            return
        }
    }
    error "eco: port $port has no buffer"
}

# ---------------------------------------------------------------------------
# Queries
# ---------------------------------------------------------------------------

proc eco_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc eco_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    return $loads
}

proc eco_is_placed {inst} {
    return [expr {[$inst getPlacementStatus] ni {NONE UNPLACED}}]
}

proc eco_center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc eco_distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Where a net's placed pins are, as their mean; empty when none is placed
proc eco_net_center {net skip} {
    set xs 0
    set ys 0
    set count 0
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {$inst eq $skip || ![eco_is_placed $inst]} {
            continue
        }
        lassign [eco_center $inst] x y
        incr xs $x
        incr ys $y
        incr count
    }
    foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        incr xs [expr {([$box xMin] + [$box xMax]) / 2}]
        incr ys [expr {([$box yMin] + [$box yMax]) / 2}]
        incr count
    }
    if {$count == 0} {
        return {}
    }
    return [list [expr {$xs / $count}] [expr {$ys / $count}]]
}

# ---------------------------------------------------------------------------
# Dead logic
# ---------------------------------------------------------------------------

# Cells whose outputs drive nothing are removed, in rounds, with the
# diodes left alone on their nets. Flops, macros, clock gates and the
# clock tree are never taken.
proc eco_remove_dead {} {
    set removed {}
    while 1 {
        set round {}
        foreach inst [$::block getInsts] {
            set master [$inst getMaster]
            if {[$master isBlock] || [string match *dfrbp* [$master getName]] ||
                [$master getName] eq $::clock_gate || [$master getType] ne "CORE"} {
                continue
            }
            set outputs 0
            set used 0
            foreach iterm [$inst getITerms] {
                if {![$iterm isOutputSignal]} {
                    continue
                }
                incr outputs
                set net [$iterm getNet]
                if {$net eq "NULL"} {
                    continue
                }
                if {[llength [$net getBTerms]]} {
                    incr used
                }
                foreach load [eco_loads $net] {
                    if {[[[$load getInst] getMaster] getName] ne $::antenna_diode} {
                        incr used
                    }
                }
            }
            if {$outputs > 0 && $used == 0} {
                lappend round $inst
            }
        }
        if {![llength $round]} {
            break
        }
        foreach inst $round {
            set nets {}
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net ne "NULL" && ![$net isSpecial]} {
                    lappend nets $net
                }
            }
            lappend removed [$inst getName]
            odb::dbInst_destroy $inst
            foreach net $nets {
                eco_touch $net
                eco_clear_net $net
            }
        }
    }
    return $removed
}

# A net left with no driver loses its diodes, and an empty net is removed
proc eco_clear_net {net} {
    if {[eco_driver $net] ne "NULL" || [llength [$net getBTerms]]} {
        return
    }
    set others 0
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[[$inst getMaster] getName] eq $::antenna_diode} {
            lappend ::eco_removed_diodes [$inst getName]
            odb::dbInst_destroy $inst
        } else {
            incr others
        }
    }
    if {$others == 0} {
        odb::dbNet_destroy $net
    }
}

# ---------------------------------------------------------------------------
# Placement, parasitics and repair
# ---------------------------------------------------------------------------

# Every 1.0 cell is locked while the new ones are legalized
proc legalize_new {} {
    set locked {}
    foreach inst [$::block getInsts] {
        if {[dict exists $::start_cells [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose
}
# Before routing, the nets that the ECO left as they were keep the
# sign-off's extraction of the 1.0 block, and every touched net takes the
# placement estimate. OpenSTA's read_spef drops the parasitics of every
# net, so the estimates are made after it, net by net; the estimator is
# set up by one estimate of the whole block first, without which it
# crashed. In trials eco1-1 to eco1-3 the new nets were timed with no wire
# at all (+0.07 to +0.10 ns, where the sign-off then read -2.1 to -3.4 ns),
# and in eco1-4 to eco1-5 every net was estimated, which reads 1.0 paths
# 0.2 ns worse than the sign-off's extraction, so the repair worked on 1.0
# paths that it may not change.
proc estimate_touched {} {
    estimate_parasitics -placement
    foreach corner {slow fast} {
        read_spef -corner $corner [signoff_spef $corner]
    }
    est::set_parasitics_src placement
    set count 0
    foreach name [dict keys $::eco_touched] {
        set net [sta::find_net $name]
        if {$net ne "" && $net ne "NULL"} {
            est::estimate_parasitic_net $net
            incr count
        }
    }
    sta::delays_invalid
    puts "eco: $count touched nets estimated, the others on the sign-off's extraction of 1.0"
}

# The sign-off names its extraction of each corner after the cell corner
proc signoff_spef {corner} {
    set spef $::spef_dir/[lindex [corner_views $corner] 0].spef
    if {![file readable $spef]} {
        error "eco: no sign-off extraction $spef"
    }
    return $spef
}

# Only new cells may change: every 1.0 cell is untouchable for the repair,
# and so is every net that loads a 1.0 cell or a port. In trial eco1-4 the
# rebuffering of a scan-enable net that new flops had joined tried to move
# a 1.0 flop's SCE pin and stopped the repair with ODB-0370.
proc repair_new {setup_margin hold_margin sizing_only} {
    set held {}
    foreach inst [$::block getInsts] {
        if {[dict exists $::start_cells [$inst getName]]} {
            $inst setDoNotTouch 1
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net ne "NULL" && ![$net isSpecial] && [$iterm isInputSignal] && ![$net isDoNotTouch]} {
                    $net setDoNotTouch 1
                    lappend held $net
                }
            }
        }
    }
    foreach bterm [$::block getBTerms] {
        set net [$bterm getNet]
        if {$net ne "NULL" && ![$net isSpecial] && ![$net isDoNotTouch]} {
            $net setDoNotTouch 1
            lappend held $net
        }
    }
    puts "eco: [llength $held] nets on 1.0 inputs or ports held for the repair"

    # repair_design is not run: it stops with RSZ-3006 on the first net that
    # it would buffer into a 1.0 cell. The new cones keep the synthesis's
    # buffers instead. On a routed database repair_timing builds buffer
    # trees from the global routes, which the ECO left stale for the touched
    # nets (RSZ-0074), so a repair after routing only resizes new cells.
    # Buffer removal, pin swaps and cloning connect pins to nets other than
    # the one being repaired, and reach the held nets: ODB-0373 in trial
    # eco1-5 (buffer removal) and eco1-7 (a pin swap onto a new net that
    # also drives a 1.0 flop). Rebuffering and load splits skip held nets.
    set setup [list repair_timing -setup -setup_margin $setup_margin \
                   -skip_buffer_removal -skip_pin_swap -skip_gate_cloning]
    if {$sizing_only} {
        lappend setup -skip_buffering
    }
    foreach command [list $setup [list repair_timing -hold -hold_margin $hold_margin]] {
        if {[catch $command message]} {
            puts "eco: [lindex $command 0] stopped: $message"
        }
    }

    foreach net $held {
        $net setDoNotTouch 0
    }
    check_connections
    foreach inst [$::block getInsts] {
        if {[dict exists $::start_cells [$inst getName]]} {
            $inst setDoNotTouch 0
        }
    }
}

# A repair that stops half-way can leave a net without its driver or a
# pin without its net
proc check_connections {} {
    set faults 0
    foreach net [$::block getNets] {
        if {[$net isSpecial]} {
            continue
        }
        set drivers [llength [$net getBTerms]]
        set loads 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                incr drivers
            } elseif {[$iterm isInputSignal]} {
                incr loads
            }
        }
        if {$loads > 0 && $drivers == 0} {
            puts "eco: net [$net getName] has loads and no driver"
            incr faults
        }
    }
    foreach inst [$::block getInsts] {
        if {[dict exists $::start_cells [$inst getName]] || [[$inst getMaster] getType] ne "CORE"} {
            continue
        }
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] eq "NULL"} {
                puts "eco: pin [$inst getName]/[[$iterm getMTerm] getName] is not connected"
                incr faults
            }
        }
    }
    if {$faults > 0} {
        error "eco: the repair left $faults broken connections"
    }
}

# Masters and places of the new cells, to find what a later repair changed
proc new_cell_states {} {
    set states {}
    foreach inst [$::block getInsts] {
        if {![dict exists $::start_cells [$inst getName]]} {
            dict set states [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
        }
    }
    return $states
}

proc touch_changed_cells {before} {
    set changed 0
    dict for {name state} [new_cell_states] {
        if {[dict exists $before $name] && [dict get $before $name] eq $state} {
            continue
        }
        foreach iterm [[$::block findInst $name] getITerms] {
            eco_touch [$iterm getNet]
        }
        incr changed
    }
    puts "eco: $changed new cells added, resized or moved by the repair"
}

# The pins of every cell that is not a 1.0 cell are touched
proc touch_new_cells {} {
    foreach inst [$::block getInsts] {
        if {![dict exists $::start_cells [$inst getName]]} {
            foreach iterm [$inst getITerms] {
                eco_touch [$iterm getNet]
            }
        }
    }
}

# Wires of the touched nets are cleared and the nets routed again, with
# fill, antenna repair and the checks of the flow's routing stage
proc route_touched {tag} {
    set cleared 0
    foreach name [dict keys $::eco_touched] {
        set net [$::block findNet $name]
        if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr cleared
        }
    }
    puts "eco: [dict size $::eco_touched] nets touched, wires of $cleared cleared for routing"
    global_connect
    global_route -end_incremental -verbose
    remove_guards $::guards

    set drc_report     $::flow_dir/reports/$tag.drc.rpt
    set antenna_report $::flow_dir/reports/$tag.antenna.rpt
    lassign [route_and_repair $drc_report $antenna_report] markers antenna_nets
    return [list $markers $antenna_nets $cleared]
}

# Cells of the database against the 1.0 cells, fill aside
proc compare_cells {} {
    set added   {}
    set resized {}
    set moved   {}
    foreach inst [$::block getInsts] {
        set name [$inst getName]
        if {[string match sg13g2_fill* [[$inst getMaster] getName]]} {
            continue
        }
        if {![dict exists $::start_cells $name]} {
            lappend added $name
            continue
        }
        lassign [dict get $::start_cells $name] master location
        if {$master ne [[$inst getMaster] getName]} {
            lappend resized $name
        }
        if {$location ne [$inst getLocation]} {
            lappend moved $name
        }
    }
    set removed {}
    dict for {name state} $::start_cells {
        if {[$::block findInst $name] eq "NULL" && ![string match sg13g2_fill* [lindex $state 0]]} {
            lappend removed $name
        }
    }
    return [list $added $removed $resized $moved]
}
