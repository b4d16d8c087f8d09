# ---------------------------------------------------------------------------
# floorplan_check.tcl   Floorplan and scan targets on a placed database
# ---------------------------------------------------------------------------

package require json

set flow_dir $::env(FLOW_DIR)
set database $::env(CHECK_DB)
source flow/settings.tcl

# ---------------------------------------------------------------------------
# Targets
# ---------------------------------------------------------------------------

# Outline fixed at RTL freeze (specification, section 6.6 "RTL freeze"):
# die and core as x0 y0 x1 y1 in um
set frozen_die         {0 0 1557.60 1402.38}
set frozen_core        {10.08 11.34 1547.52 1391.04}

# Logic area of the frozen RTL's synthesis, from which the outline was
# derived at 56%. Later RTL changes keep the outline, so the utilization
# that they give is reported and not held to 56%.
set frozen_logic_area  657682
set least_utilization  0.555
set most_utilization   0.565
set most_aspect        1.40
set forbidden_layer    TopMetal2
set chain_clocks       {clk clk clk clk clk clk clk hclk}

# Instance pattern and the edge its signal pins must face
set pin_faces {
    u_replica       north
    u_work_bank0    north
    u_input_buffer  south
    u_work_bank1    south
    u_template      south
    u_gate_buffer   south
}

# Interface ports and their die edge
set interface_sides {
    west   {s_axis_* pulse_strobe clk rst_n}
    east   {m_axis_*}
    north  {hsel haddr* htrans* hwrite hsize* hwdata* hready hreadyout hresp hrdata* hclk hresetn}
    south  {scan_en scan_mode scan_in* scan_out*}
}

# ---------------------------------------------------------------------------
# Procedures
# ---------------------------------------------------------------------------

set failures 0
proc verdict {item passed detail} {
    if {!$passed} {
        incr ::failures
    }
    puts [format "floorplan check: %-4s %-22s %s" [expr {$passed ? "PASS" : "FAIL"}] $item $detail]
}

# A check that stops on an error fails
proc run_check {item body} {
    if {[catch {uplevel 1 $body} message]} {
        verdict $item 0 "could not run: $message"
    }
}

proc um {value} {
    return [expr {$value / double($::dbu)}]
}

proc macro_of {pattern} {
    set found {}
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] isBlock] && [regexp "(^|\[./\])${pattern}(\[./\]|\$)" [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "$pattern matches [llength $found] macros"
    }
    return [lindex $found 0]
}

proc net_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    return $loads
}

proc is_buffer {inst} {
    return [string match sg13g2_buf_* [[$inst getMaster] getName]]
}

# Loads of a net seen through buffers, and the ports that it reaches
proc loads_through_buffers {net} {
    set loads {}
    set ports {}
    set pending [list $net]
    while {[llength $pending]} {
        set pending [lassign $pending net]
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT"} {
                lappend ports [$bterm getName]
            }
        }
        foreach iterm [net_loads $net] {
            set inst [$iterm getInst]
            if {[is_buffer $inst]} {
                lappend pending [[$inst findITerm X] getNet]
            } else {
                lappend loads $iterm
            }
        }
    }
    return [list $loads $ports]
}

proc clock_port {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver NULL
        foreach pin [$net getITerms] {
            if {[$pin isOutputSignal]} {
                set driver $pin
            }
        }
        if {$driver eq "NULL"} {
            break
        }
        set inst [$driver getInst]
        if {[[$inst getMaster] getName] eq $::clock_gate} {
            set net [[$inst findITerm CLK] getNet]
        } else {
            set inputs {}
            foreach pin [$inst getITerms] {
                if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
                    lappend inputs $pin
                }
            }
            if {[llength $inputs] != 1} {
                error "the clock of [[$iterm getInst] getName] passes [$inst getName]"
            }
            set net [[lindex $inputs 0] getNet]
        }
    }
    error "the clock of [[$iterm getInst] getName] reaches no port"
}

# ---------------------------------------------------------------------------
# Database
# ---------------------------------------------------------------------------

if {![file readable $database]} {
    error "floorplan check: $database is missing"
}
read_db $database
set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set die   [$block getDieArea]
puts "floorplan check: $database"

# ---------------------------------------------------------------------------
# Outline
# ---------------------------------------------------------------------------

# The database and the flow's settings must both give the frozen outline
run_check "fixed outline" {
    set settings_die  [list 0 0 $die_width $die_height]
    set settings_core [list $die_margin_x $die_margin_y \
        [expr {$die_margin_x + $core_width}] [expr {$die_margin_y + $core_height}]]
    set faults {}
    foreach {name rect frozen settings} [list die $die $frozen_die $settings_die core $core $frozen_core $settings_core] {
        set placed [list [um [$rect xMin]] [um [$rect yMin]] [um [$rect xMax]] [um [$rect yMax]]]
        foreach {source figures} [list database $placed settings $settings] {
            foreach value $figures target $frozen {
                if {abs($value - $target) > 1e-6} {
                    lappend faults "$name [format {(%.2f %.2f %.2f %.2f)} {*}$figures] in the $source, frozen ($frozen)"
                    break
                }
            }
        }
    }
    lassign $frozen_die  - - die_x1 die_y1
    lassign $frozen_core core_x0 core_y0 core_x1 core_y1
    verdict "fixed outline" [expr {![llength $faults]}] \
        [expr {[llength $faults] ? [join $faults {; }] :
               "die $die_x1 x $die_y1 um, core [format %.2f [expr {$core_x1 - $core_x0}]] x [format %.2f [expr {$core_y1 - $core_y0}]] um at ($core_x0, $core_y0)"}]
}

run_check utilization {
    set file [open $flow_dir/reports/synth_stat.json]
    set stat [json::json2dict [read $file]]
    close $file
    set logic_area 0.0
    dict for {type count} [dict get $stat modules "\\$design" num_cells_by_type] {
        set master [[ord::get_db] findMaster $type]
        if {$master eq "NULL"} {
            error "no LEF defines $type"
        }
        if {[$master isBlock] || [string match sg13g2_buf_* $type]} {
            continue
        }
        set logic_area [expr {$logic_area + $count * [um [$master getWidth]] * [um [$master getHeight]]}]
    }
    set macro_area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock]} {
            set macro_area [expr {$macro_area + [um [$master getWidth]] * [um [$master getHeight]]}]
        }
    }
    set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
    set frozen [expr {($frozen_logic_area + $macro_area) / $core_area}]
    set value  [expr {($logic_area + $macro_area) / $core_area}]
    verdict utilization [expr {$frozen >= $least_utilization && $frozen <= $most_utilization &&
                               abs($target_utilization - 0.56) < 1e-9}] \
        "[format %.1f [expr {100 * $frozen}]]% of the core with the frozen RTL's logic, setting [format %.0f [expr {100 * $target_utilization}]]%;\
         [format %.1f [expr {100 * $value}]]% with the logic synthesized now ([format %.0f $logic_area] um2)"
}

run_check aspect {
    set value [expr {max([$core dx], [$core dy]) / double(min([$core dx], [$core dy]))}]
    verdict aspect [expr {$value <= $most_aspect && $max_aspect <= $most_aspect}] \
        "core [format %.2f [um [$core dx]]] x [format %.2f [um [$core dy]]] um, aspect [format %.3f $value]"
}

# ---------------------------------------------------------------------------
# Macros
# ---------------------------------------------------------------------------

run_check "macro pin edges" {
    set faults {}
    dict for {pattern face} $pin_faces {
        set inst [macro_of $pattern]
        set box  [$inst getBBox]
        set x0 {}
        set x1 {}
        set y0 {}
        set y1 {}
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} {
                continue
            }
            set shape [$iterm getBBox]
            lappend x0 [$shape xMin]
            lappend x1 [$shape xMax]
            lappend y0 [$shape yMin]
            lappend y1 [$shape yMax]
        }
        set tolerance [expr {round(1.0 * $dbu)}]
        set sides {}
        if {[tcl::mathfunc::min {*}$y0] >= [$box yMax] - $tolerance} { lappend sides north }
        if {[tcl::mathfunc::max {*}$y1] <= [$box yMin] + $tolerance} { lappend sides south }
        if {[tcl::mathfunc::min {*}$x0] >= [$box xMax] - $tolerance} { lappend sides east }
        if {[tcl::mathfunc::max {*}$x1] <= [$box xMin] + $tolerance} { lappend sides west }
        if {$sides ne [list $face]} {
            lappend faults "$pattern ([$inst getOrient]) has its pins on '$sides', not $face"
            continue
        }

        # The facing edge must open onto the core, with no macro within a band
        set depth [expr {round(2 * $macro_halo * $dbu)}]
        if {$face eq "north"} {
            set band [list [$box xMin] [$box yMax] [$box xMax] [expr {[$box yMax] + $depth}]]
        } else {
            set band [list [$box xMin] [expr {[$box yMin] - $depth}] [$box xMax] [$box yMin]]
        }
        lassign $band bx0 by0 bx1 by1
        if {$by0 < [$core yMin] || $by1 > [$core yMax]} {
            lappend faults "$pattern faces the core edge"
        }
        foreach other [$block getInsts] {
            if {$other eq $inst || ![[$other getMaster] isBlock]} {
                continue
            }
            set obox [$other getBBox]
            if {[$obox xMin] < $bx1 && $bx0 < [$obox xMax] && [$obox yMin] < $by1 && $by0 < [$obox yMax]} {
                lappend faults "$pattern faces [$other getName]"
            }
        }
    }
    verdict "macro pin edges" [expr {![llength $faults]}] \
        [expr {[llength $faults] ? [join $faults {; }] : "all six face their logic band"}]
}

run_check "macro placement" {
    set grid   [expr {round($manufacturing_grid * $dbu)}]
    set faults {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        lassign [$inst getOrigin] x y
        set box [$inst getBBox]
        if {$x % $grid || $y % $grid} {
            lappend faults "[$inst getName] off the manufacturing grid"
        }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            lappend faults "[$inst getName] outside the core"
        }
        if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
            lappend faults "[$inst getName] not fixed"
        }
    }
    verdict "macro placement" [expr {![llength $faults]}] \
        [expr {[llength $faults] ? [join $faults {; }] : "on the grid, inside the core, fixed"}]
}

# ---------------------------------------------------------------------------
# Keep-outs
# ---------------------------------------------------------------------------

run_check keep-outs {
    set halo   [expr {round($macro_halo * $dbu) - 1}]
    set intrusions {}
    set macros {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend macros [$inst getBBox]
        }
    }
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
            continue
        }
        set cell [$inst getBBox]
        foreach box $macros {
            if {[$cell xMin] < [$box xMax] + $halo && [$box xMin] - $halo < [$cell xMax] &&
                [$cell yMin] < [$box yMax] + $halo && [$box yMin] - $halo < [$cell yMax]} {
                lappend intrusions [$inst getName]
                break
            }
        }
    }
    set soft 0
    foreach blockage [$block getBlockages] {
        if {[$blockage isSoft]} {
            incr soft
        }
    }
    verdict keep-outs [expr {![llength $intrusions] && $soft >= 3 && $macro_halo >= 10.0}] \
        "[llength $intrusions] cells within the $macro_halo um halo[expr {[llength $intrusions] ? " (e.g. [lrange $intrusions 0 2])" : ""}], $soft soft blockages over channels"
}

# ---------------------------------------------------------------------------
# Pins
# ---------------------------------------------------------------------------

run_check "pin sides" {
    set faults {}
    set count  0
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        if {[$bterm getSigType] in {POWER GROUND}} {
            continue
        }
        set expected {}
        dict for {side patterns} $interface_sides {
            foreach pattern $patterns {
                if {[string match $pattern $name]} {
                    lappend expected $side
                }
            }
        }
        if {[llength $expected] != 1} {
            lappend faults "$name belongs to [llength $expected] interfaces"
            continue
        }
        set pins [$bterm getBPins]
        if {![llength $pins]} {
            lappend faults "$name is not placed"
            continue
        }
        set box [[lindex $pins 0] getBBox]
        set side {}
        if {[$box xMin] <= [$die xMin]} { set side west }
        if {[$box xMax] >= [$die xMax]} { set side east }
        if {[$box yMin] <= [$die yMin]} { set side south }
        if {[$box yMax] >= [$die yMax]} { set side north }
        if {$side ne [lindex $expected 0]} {
            lappend faults "$name on '$side', not [lindex $expected 0]"
        }
        incr count
    }
    verdict "pin sides" [expr {![llength $faults] && $count > 0}] \
        [expr {[llength $faults] ? [join [lrange $faults 0 5] {; }] : "$count ports on their interface's edge"}]
}

# ---------------------------------------------------------------------------
# Routing layers
# ---------------------------------------------------------------------------

run_check "routing layers" {
    set faults {}
    foreach range [list $signal_layers $clock_layers] {
        lassign [split $range -] low high
        set level [[$tech findLayer $high] getRoutingLevel]
        if {$level >= [[$tech findLayer $forbidden_layer] getRoutingLevel]} {
            lappend faults "the flow routes up to $high"
        }
    }
    if {$supply_layer eq $forbidden_layer} {
        lappend faults "the supply pins are on $forbidden_layer"
    }
    set forbidden [$tech findLayer $forbidden_layer]
    foreach net [$block getNets] {
        foreach swire [$net getSWires] {
            foreach wire [$swire getWires] {
                if {[$wire isVia]} {
                    set via [$wire getTechVia]
                    if {$via eq "NULL"} {
                        set via [$wire getBlockVia]
                    }
                    set layer [$via getTopLayer]
                } else {
                    set layer [$wire getTechLayer]
                }
                if {$layer eq $forbidden} {
                    lappend faults "[$net getName] has a supply shape on $forbidden_layer"
                    break
                }
            }
        }
    }
    set supply_pins 0
    foreach bterm [$block getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                if {[$box getTechLayer] eq $forbidden} {
                    lappend faults "[$bterm getName] has a pin on $forbidden_layer"
                }
                if {[$bterm getSigType] in {POWER GROUND} && [[$box getTechLayer] getName] eq $supply_layer} {
                    incr supply_pins
                }
            }
        }
    }
    if {$supply_pins == 0} {
        lappend faults "no supply pin on $supply_layer"
    }
    verdict "routing layers" [expr {![llength $faults]}] \
        [expr {[llength $faults] ? [join [lsort -unique $faults] {; }] : "signals $signal_layers, clocks $clock_layers, $supply_pins supply pins on $supply_layer, nothing on $forbidden_layer"}]
}

# ---------------------------------------------------------------------------
# Scan chains
# ---------------------------------------------------------------------------

run_check "scan chains" {
    set faults  {}
    set covered {}
    set lengths {}
    for {set index 0} {$index < [llength $chain_clocks]} {incr index} {
        set expected [lindex $chain_clocks $index]
        set scan_in  [$block findBTerm "scan_in\[$index\]"]
        if {$scan_in eq "NULL"} {
            lappend faults "no scan_in\[$index\]"
            continue
        }
        set net    [$scan_in getNet]
        set length 0
        set last   {}
        set ended  0
        while {!$ended} {
            lassign [loads_through_buffers $net] loads ports
            set scan_loads {}
            foreach iterm $loads {
                if {[[$iterm getMTerm] getName] eq "SCD"} {
                    lappend scan_loads $iterm
                }
            }
            set scan_ports [lsearch -all -inline $ports scan_out*]
            if {[llength $scan_loads] == 0 && $scan_ports eq [list "scan_out\[$index\]"] && $last ne ""} {
                set ended 1
                break
            }
            if {[llength $scan_loads] != 1 || [llength $scan_ports]} {
                lappend faults "chain $index forks or breaks after [expr {$last eq "" ? "scan_in" : $last}]"
                break
            }
            set inst [[lindex $scan_loads 0] getInst]
            set last [$inst getName]
            if {[dict exists $covered $last]} {
                lappend faults "$last is on two chains"
                break
            }
            dict set covered $last $index
            set clock [clock_port [$inst findITerm CLK]]
            if {$clock ne $expected} {
                lappend faults "chain $index holds $last of $clock"
                break
            }
            incr length
            set net [[$inst findITerm Q] getNet]
        }
        if {$ended} {
            # The last flop must not be a synchronizer's first stage, which
            # feeds only the data pin of the next stage
            set functional {}
            foreach iterm [lindex [loads_through_buffers $net] 0] {
                if {[[$iterm getMTerm] getName] ne "SCD"} {
                    lappend functional $iterm
                }
            }
            if {[llength $functional] == 1 && [[[lindex $functional 0] getMTerm] getName] eq "D"} {
                lappend faults "chain $index ends on $last, which feeds only [[[lindex $functional 0] getInst] getName]"
            }
        }
        lappend lengths $length
    }
    set scan_flops 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] in [dict values $scan_twins]} {
            incr scan_flops
            if {![dict exists $covered [$inst getName]]} {
                lappend faults "[$inst getName] is on no chain"
            }
        }
    }
    set flow_chains {}
    dict for {clock indices} $scan_chains {
        foreach index $indices {
            dict set flow_chains $index $clock
        }
    }
    for {set index 0} {$index < [llength $chain_clocks]} {incr index} {
        if {![dict exists $flow_chains $index] || [dict get $flow_chains $index] ne [lindex $chain_clocks $index]} {
            lappend faults "the flow's chain $index is not on [lindex $chain_clocks $index]"
        }
    }
    verdict "scan chains" [expr {![llength $faults] && $scan_flops > 0}] \
        [expr {[llength $faults] ? [join [lrange $faults 0 5] {; }] : "[llength $chain_clocks] chains ($chain_clocks), lengths $lengths, $scan_flops flops"}]
}

# ---------------------------------------------------------------------------
# Verdict
# ---------------------------------------------------------------------------

if {$failures} {
    error "floorplan check: $failures checks failed"
}
puts "floorplan check: all checks passed"
