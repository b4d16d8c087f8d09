# ---------------------------------------------------------------------------
# scan_stitch.tcl   Scan chains stitched by placement
# ---------------------------------------------------------------------------

# ---------------------------------------------------------------------------
# Netlist queries
# ---------------------------------------------------------------------------

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

# The clock port behind a register clock pin, through clock gates, buffers
# and inverters
proc clock_root {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver [net_driver $net]
        if {$driver eq "NULL"} {
            break
        }
        set inst   [$driver getInst]
        set inputs {}
        foreach pin [$inst getITerms] {
            if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
                lappend inputs $pin
            }
        }
        if {[[$inst getMaster] getName] eq $::clock_gate} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[llength $inputs] == 1} {
            set net [[lindex $inputs 0] getNet]
        } else {
            error "scan: the clock of [[$iterm getInst] getName] passes [[$inst getMaster] getName] [$inst getName]"
        }
    }
    error "scan: the clock of [[$iterm getInst] getName] reaches no port"
}

# ---------------------------------------------------------------------------
# Scan flops by domain
# ---------------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set scan_domain {}
set flops_of    {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni [dict values $scan_twins]} {
        continue
    }
    set clock [clock_root [$inst findITerm CLK]]
    if {![dict exists $scan_chains $clock]} {
        error "scan: [$inst getName] is clocked by $clock, which has no chain"
    }
    dict set scan_domain [$inst getName] $clock
    dict lappend flops_of $clock $inst
}

# A flop whose output drives only the data pin of one flop of its domain is
# kept right before that flop, so its scan path shares the functional net.
# A synchronizer's first stage is such a flop, so no chain ends on one and
# lets it drive a port
set successor   {}
set predecessor {}
dict for {name clock} $scan_domain {
    set net [[[$block findInst $name] findITerm Q] getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]]} {
        continue
    }
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    if {[llength $loads] != 1 || [[lindex $loads 0] getMTerm] eq "NULL" ||
        [[[lindex $loads 0] getMTerm] getName] ne "D"} {
        continue
    }
    set next [[[lindex $loads 0] getInst] getName]
    if {$next ne $name && [dict exists $scan_domain $next] &&
        [dict get $scan_domain $next] eq $clock && ![dict exists $predecessor $next]} {
        dict set successor   $name $next
        dict set predecessor $next $name
    }
}

# ---------------------------------------------------------------------------
# Ordering
# ---------------------------------------------------------------------------

# Runs of linked flops are ordered as one unit, at the place of their first
# flop, along lanes that alternate in direction from south to north
proc serpentine {flops} {
    set units {}
    set seen  {}
    foreach inst $flops {
        set name [$inst getName]
        if {[dict exists $::predecessor $name]} {
            continue
        }
        set unit [list $name]
        dict set seen $name 1
        while {[dict exists $::successor [lindex $unit end]]} {
            set next [dict get $::successor [lindex $unit end]]
            if {[dict exists $seen $next]} {
                break
            }
            lappend unit $next
            dict set seen $next 1
        }
        set x    [[$inst getBBox] xMin]
        set y    [[$inst getBBox] yMin]
        set lane [expr {int($y / ($::scan_lane_height * $::dbu))}]
        set key  [expr {$lane % 2 ? -$x : $x}]
        lappend units [list $lane $key $unit]
    }
    foreach inst $flops {
        if {![dict exists $seen [$inst getName]]} {
            error "scan: [$inst getName] lies on a loop of linked flops"
        }
    }
    set order {}
    foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $units]] {
        lappend order [lindex $entry 2]
    }
    return $order
}

# Cuts fall between units, as near as possible to equal lengths
proc split_units {units count} {
    set total 0
    foreach unit $units {
        incr total [llength $unit]
    }
    set chains {}
    set chain  {}
    set done   0
    foreach unit $units {
        lappend chain {*}$unit
        incr done [llength $unit]
        if {[llength $chains] < $count - 1 && $done >= ([llength $chains] + 1) * $total / double($count)} {
            lappend chains $chain
            set chain {}
        }
    }
    lappend chains $chain
    if {[llength $chains] != $count} {
        error "scan: $total flops fill only [llength $chains] of $count chains"
    }
    return $chains
}

# ---------------------------------------------------------------------------
# Stitching
# ---------------------------------------------------------------------------

proc drives_one_data_pin {name} {
    set net [[[[ord::get_db_block] findInst $name] findITerm Q] getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]]} {
        return 0
    }
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    return [expr {[llength $loads] == 1 && [[lindex $loads 0] getMTerm] ne "NULL" &&
                  [[[lindex $loads 0] getMTerm] getName] eq "D"}]
}

set buffer_master [[ord::get_db] findMaster $scan_out_buffer]
set report {}

dict for {clock indices} $scan_chains {
    set chains [split_units [serpentine [dict get $flops_of $clock]] [llength $indices]]
    foreach index $indices chain $chains {
        # A flop that drives only one data pin, such as a crossing's source
        # register behind its own clock gate, must not end a chain either,
        # so it moves to the chain's head
        set turns 0
        while {[drives_one_data_pin [lindex $chain end]] && $turns < [llength $chain]} {
            set chain [linsert [lrange $chain 0 end-1] 0 [lindex $chain end]]
            incr turns
        }
        if {[dict exists $successor [lindex $chain end]] || [drives_one_data_pin [lindex $chain end]]} {
            error "scan: chain $index ends on [lindex $chain end], which feeds only the next flop"
        }

        set scan_in  [$block findBTerm "scan_in\[$index\]"]
        set scan_out [$block findBTerm "scan_out\[$index\]"]
        if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
            error "scan: chain $index has no scan_in or scan_out port"
        }
        set net [$scan_in getNet]
        if {[llength [$net getITerms]]} {
            error "scan: scan_in\[$index\] already drives logic"
        }

        foreach name $chain {
            set inst [$block findInst $name]
            set data [$inst findITerm SCD]
            if {[$data getNet] ne "NULL"} {
                $data disconnect
            }
            $data connect $net
            set output [$inst findITerm Q]
            set net [$output getNet]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $block ${name}_scan]
                $output connect $net
            }
        }

        # The port was tied low in the RTL; a buffer now drives it from the
        # last flop, which keeps the port load off the functional net
        set port_net [$scan_out getNet]
        foreach iterm [$port_net getITerms] {
            set tie [$iterm getInst]
            if {[[$tie getMaster] getName] ni [list [lindex $tie_low 0] [lindex $tie_high 0]]} {
                error "scan: scan_out\[$index\] is driven by [$tie getName], not by a tie"
            }
            $iterm disconnect
            odb::dbInst_destroy $tie
        }
        set buffer [odb::dbInst_create $block $buffer_master scan_out_buffer_$index]
        [$buffer findITerm A] connect $net
        [$buffer findITerm X] connect $port_net
        set last [[$block findInst [lindex $chain end]] getBBox]
        $buffer setLocation [$last xMin] [$last yMin]
        $buffer setPlacementStatus PLACED

        lappend report [format "%-6d %-5s %6d  %-40s %s" $index $clock [llength $chain] [lindex $chain 0] [lindex $chain end]]
    }
}

file mkdir $flow_dir/reports
set file [open $flow_dir/reports/scan_chains.rpt w]
puts $file [format "%-6s %-5s %6s  %-40s %s" chain clock flops first last]
puts $file [join $report \n]
close $file
puts "scan: [llength $report] chains stitched, [dict size $successor] flops kept before the flop that they feed"
