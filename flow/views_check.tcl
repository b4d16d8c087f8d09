# ---------------------------------------------------------------------------
# views_check.tcl   Read-back of the abstract, Liberty and SDC views
# ---------------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]

set view   $::env(VIEW)
set views  $flow_dir/views
set lef    $::env(CHECK_LEF)
set label  [expr {$view eq "lef" ? "lef" : "$view $::env(MODE)"}]
set report [open $::env(CHECK_REPORT) a]
set faults {}

proc note {line} {
    puts $::report [format "%-11s %s" $::label $line]
    puts "views check: $line"
}

proc fault {line} {
    lappend ::faults $line
    puts "views check: fault: $line"
}

# Names that one list has and the other lacks, for a fault message
proc name_difference {what first first_names second second_names} {
    set missing {}
    foreach name $first_names {
        if {$name ni $second_names} {
            lappend missing "$name only in $first"
        }
    }
    foreach name $second_names {
        if {$name ni $first_names} {
            lappend missing "$name only in $second"
        }
    }
    return "$what differ: [join [lrange $missing 0 5] {, }]"
}

# Tool messages while a view is read are faults of the view
proc read_quietly {command} {
    tee -quiet -variable messages $command
    puts -nonewline $messages
    foreach line [regexp -all -inline -line {^.*(?:WARNING|ERROR|Warning|Error).*$} $messages] {
        fault "[lindex $command end]: $line"
    }
}

# ---------------------------------------------------------------------------
# Abstract
# ---------------------------------------------------------------------------

foreach file [list $tech_lef $cell_lef $lef] {
    if {![file readable $file]} {
        error "views check: $file is missing"
    }
}
read_lef $tech_lef
read_lef $cell_lef
read_quietly [list read_lef $lef]

set master [[ord::get_db] findMaster $design]
if {$master eq "NULL"} {
    error "views check: $lef holds no macro $design"
}
set dbu    [[ord::get_db_tech] getDbUnitsPerMicron]
set width  [expr {double([$master getWidth]) / $dbu}]
set height [expr {double([$master getHeight]) / $dbu}]

# Signal pins by name as {direction side layer}, supply pins as {use layers}
set signal_pins {}
set supply_pins {}
foreach mterm [$master getMTerms] {
    set name   [$mterm getName]
    set layers {}
    set sides  {}
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            lappend layers [[$box getTechLayer] getName]
            if {[$box xMin] == 0} { lappend sides west }
            if {[$box xMax] == [$master getWidth]} { lappend sides east }
            if {[$box yMin] == 0} { lappend sides south }
            if {[$box yMax] == [$master getHeight]} { lappend sides north }
        }
    }
    if {[$mterm getSigType] in {POWER GROUND}} {
        dict set supply_pins $name [list [$mterm getSigType] $layers]
    } else {
        dict set signal_pins $name [list [$mterm getIoType] [lsort -unique $sides] [lsort -unique $layers]]
    }
}

if {$view eq "lef"} {
    if {[$master getType] ne "BLOCK"} {
        fault "$design is of class [$master getType], not BLOCK"
    }
    note [format "%s: CLASS BLOCK, SIZE %.3f x %.3f um, %d signal pins, %d supply pins" \
        [file tail $lef] $width $height [dict size $signal_pins] [dict size $supply_pins]]

    # Side and layer of every signal pin against the floorplan's pin sides
    set counts {}
    dict for {name pin} $signal_pins {
        lassign $pin direction sides layers
        set planned {}
        dict for {side patterns} $pin_sides {
            foreach pattern $patterns {
                if {[string match $pattern $name]} {
                    set planned $side
                }
            }
        }
        set layer [expr {$planned in {west east} ? $pin_layer_x : $pin_layer_y}]
        if {$planned eq ""} {
            fault "pin $name has no planned side"
        } elseif {$sides ne $planned || $layers ne $layer} {
            fault "pin $name lies on '$sides' in '$layers', planned on $planned in $layer"
        }
        dict incr counts "$planned $layers"
    }
    set sides {}
    dict for {key count} $counts {
        lappend sides "$count [lindex $key 0] on [lindex $key 1]"
    }
    note "signal pins by side: [join $sides {, }]"

    # Supply stripes as pins, and nothing on the chip's layer
    set supplies {}
    set uses     {}
    dict for {name pin} $supply_pins {
        lassign $pin use layers
        if {[lsort -unique $layers] ne $supply_layer} {
            fault "supply pin $name lies on [lsort -unique $layers], not only on $supply_layer"
        }
        lappend supplies "$name USE $use [llength $layers] shapes"
        dict set uses $use $name
    }
    if {![dict exists $uses POWER] || ![dict exists $uses GROUND]} {
        fault "the abstract needs a USE POWER and a USE GROUND pin, has [join $supplies {, }]"
    }
    note "supply pins on $supply_layer: [join $supplies {, }]"

    set blocked {}
    foreach box [$master getObstructions] {
        lappend blocked [[$box getTechLayer] getName]
    }
    set blocked [lsort -unique $blocked]
    foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1} {
        if {$layer ni $blocked} {
            fault "no obstruction on $layer"
        }
    }
    if {"TopMetal2" in $blocked} {
        fault "TopMetal2 is obstructed, but it belongs to the chip grid"
    }
    note "obstructions on [join $blocked {, }], TopMetal2 free"

    # Pins against the ports of both netlists
    foreach {netlist with_supplies} [list $views/$design.v 0 $views/$design.pg.v 1] {
        if {![file readable $netlist]} {
            error "views check: $netlist is missing"
        }
        set file [open $netlist]
        set text [read $file]
        close $file
        if {![regexp {(?:^|\n)module\s+(\S+)\s*\(} $text -> module]} {
            fault "[file tail $netlist] has no module"
            continue
        }
        set ports {}
        foreach {match direction msb lsb name} [regexp -all -inline -line \
                {^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;} $text] {
            if {$msb eq ""} {
                lappend ports $name
            } else {
                for {set bit $lsb} {$bit <= $msb} {incr bit} {
                    lappend ports "$name\[$bit\]"
                }
            }
        }
        set pins [dict keys $signal_pins]
        if {$with_supplies} {
            lappend pins {*}[dict keys $supply_pins]
        }
        if {$module ne $design} {
            fault "[file tail $netlist] holds module $module, not $design"
        } elseif {[lsort $ports] ne [lsort $pins]} {
            fault [name_difference "ports of [file tail $netlist] and pins of the abstract" \
                [file tail $netlist] $ports [file tail $lef] $pins]
        } else {
            note "[file tail $netlist]: module $module, [llength $ports] ports, the same names as the abstract"
        }
    }
}

# ---------------------------------------------------------------------------
# Liberty model of one corner
# ---------------------------------------------------------------------------

if {$view ne "lef"} {
    set mode    $::env(MODE)
    set cell_corner [lindex [corner_views $view] 0]
    set library ${design}_$cell_corner
    set liberty $views/$design.$view.lib
    if {![file readable $liberty]} {
        error "views check: $liberty is missing"
    }
    read_liberty $cell_lib_dir/sg13g2_stdcell_$cell_corner.lib
    read_quietly [list read_liberty $liberty]

    set cell [get_lib_cells -quiet $library/$design]
    if {$cell eq ""} {
        error "views check: $liberty holds no cell $library/$design"
    }

    # Inputs without the usual arcs. SEQ and NONSEQ are served alike, so
    # htrans[0] is never read; the models are written in the func mode,
    # which holds both scan controls low; rst_n is asynchronous and has no
    # hold check.
    set unread_inputs   {htrans[0]}
    set constant_inputs {scan_en scan_mode}
    set clock_ports     {clk hclk}
    set setup_only      {rst_n}

    # Arcs by pin as a list of {role clock}
    set arcs {}
    foreach arc_set [$cell timing_arc_sets] {
        set from [$arc_set from]
        dict lappend arcs [[$arc_set to] name] [list [$arc_set role] [expr {$from eq "NULL" ? "" : [$from name]}]]
    }

    if {$mode eq "func"} {
        set file [open $liberty]
        set text [read $file]
        close $file

        # Corner of the model against its name
        regexp {_(\d+)p(\d+)V_(m?)(\d+)C$} $cell_corner -> volts decimals minus degrees
        set voltage     "$volts.$decimals"
        set temperature [expr {$minus eq "m" ? -$degrees : $degrees}]
        if {![regexp -line {^\s*nom_voltage\s*:\s*([-0-9.]+);} $text -> nominal_voltage] ||
            ![regexp -line {^\s*nom_temperature\s*:\s*([-0-9.]+);} $text -> nominal_temperature] ||
            $nominal_voltage != $voltage || $nominal_temperature != $temperature} {
            fault "the model is not at $voltage V and $temperature C"
        }
        set area [get_property $cell area]
        if {abs($area - $width * $height) > 0.5} {
            fault [format "area %.1f um2 differs from the abstract's %.1f um2" $area [expr {$width * $height}]]
        }
        note [format "%s: library %s, %s V, %s C, area %.1f um2 (abstract %.3f x %.3f um)" \
            [file tail $liberty] $library $voltage $temperature $area $width $height]

        set supplies {}
        dict for {name pin} $supply_pins {
            set type [expr {[lindex $pin 0] eq "POWER" ? "primary_power" : "primary_ground"}]
            if {![regexp [format {pg_pin\("%s"\) \{\s*voltage_name : %s;\s*pg_type : %s;} $name $name $type] $text]} {
                fault "the model has no supply pin $name of type $type"
            }
            lappend supplies "$name $type"
        }
        note "supply pins: [join $supplies {, }]"

        # Pins against the abstract, with capacitance and arcs
        set capacitances {}
        set counts       {}
        set model_pins   {}
        foreach port [get_lib_pins $library/$design/*] {
            if {![$port is_bus]} {
                lappend model_pins [get_name $port]
            }
        }
        if {[lsort $model_pins] ne [lsort [dict keys $signal_pins]]} {
            fault [name_difference "pins of the model and the abstract" \
                [file tail $liberty] $model_pins [file tail $lef] [dict keys $signal_pins]]
        }
        dict for {name pin} $signal_pins {
            set port [get_lib_pins -quiet "$library/$design/$name"]
            if {$port eq ""} {
                continue
            }
            set direction   [get_property $port direction]
            set capacitance [get_property $port capacitance]
            set roles {}
            foreach arc [expr {[dict exists $arcs $name] ? [dict get $arcs $name] : {}}] {
                lassign $arc role clock
                lappend roles $role
                dict incr counts "$role|$clock"
            }
            if {$direction ne [string tolower [lindex $pin 0]]} {
                fault "pin $name is $direction in the model and [lindex $pin 0] in the abstract"
            }
            if {$direction eq "input" && $name ni $unread_inputs} {
                lappend capacitances $capacitance
                if {$capacitance <= 0} {
                    fault "input $name has no capacitance"
                }
            }
            if {$name in $clock_ports} {
                set needed {{min clock tree path} {max clock tree path}}
            } elseif {$direction eq "output"} {
                set needed {{Reg Clk to Q}}
            } elseif {$name in $unread_inputs || $name in $constant_inputs} {
                set needed {}
            } elseif {$name in $setup_only} {
                set needed {setup}
            } else {
                set needed {setup hold}
            }
            foreach role $needed {
                if {$role ni $roles} {
                    fault "pin $name has no $role arc"
                }
            }
        }
        note [format "pin capacitance %.3f to %.3f pF on %d inputs" \
            [tcl::mathfunc::min {*}$capacitances] [tcl::mathfunc::max {*}$capacitances] [llength $capacitances]]
        foreach clock $clock_ports {
            set found {}
            foreach {role name} {setup setup hold hold {Reg Clk to Q} clock-to-output} {
                lappend found "[expr {[dict exists $counts "$role|$clock"] ? [dict get $counts "$role|$clock"] : 0}] $name"
            }
            note "arcs against $clock: [join $found {, }]"
        }
        note "no arcs on [join [concat $unread_inputs $constant_inputs] {, }], setup only on [join $setup_only {, }]"

        # Parasitics of the same corner
        set spef $views/$design.$view.spef
        set file [open $spef]
        set head [read $file 4000]
        close $file
        set scale [dict get $capacitance_scale $view]
        if {![regexp {\*DESIGN "([^"]+)"} $head -> spef_design] || $spef_design ne $design ||
            ![regexp {\*C_UNIT ([0-9.]+) PF} $head -> unit] || $unit != $scale} {
            fault "[file tail $spef] is not the $design extraction scaled by $scale"
        } else {
            note "[file tail $spef]: design $design, capacitance unit $unit pF"
        }
    }

    # -----------------------------------------------------------------------
    # Block in a top of its own
    # -----------------------------------------------------------------------

    # Each top port carries the name of the block pin that it drives, so the
    # block's boundary constraints read unchanged
    file mkdir $flow_dir/views_check
    set declarations {}
    set connections  {}
    set buses        {}
    dict for {name pin} $signal_pins {
        set direction [string tolower [lindex $pin 0]]
        if {[regexp {^(\w+)\[(\d+)\]$} $name -> base bit]} {
            dict lappend buses $base $bit
            dict set bus_directions $base $direction
        } else {
            lappend declarations "  $direction $name;"
            lappend connections ".${name}(${name})"
        }
    }
    dict for {base bits} $buses {
        lappend declarations "  [dict get $bus_directions $base] \[[tcl::mathfunc::max {*}$bits]:[tcl::mathfunc::min {*}$bits]\] $base;"
        lappend connections ".${base}(${base})"
    }
    set top ${design}_top
    set netlist $flow_dir/views_check/$top.v
    set file [open $netlist w]
    puts $file "module $top ([join [lmap connection $connections {regsub {^\.(\w+)\(.*$} $connection {\1}}] {, }]);"
    puts $file [join $declarations \n]
    puts $file "  $design u_block ([join $connections {, }]);"
    puts $file "endmodule"
    close $file

    read_quietly [list read_verilog $netlist]
    read_quietly [list link_design $top]

    # The top applies the block's constraints to its own ports, so the line
    # that names the block as current design is left out
    set sdc $views/$design.$mode.sdc
    if {![file readable $sdc]} {
        error "views check: $sdc is missing"
    }
    set file [open $sdc]
    set text [read $file]
    close $file
    regsub -line -all {^current_design .*$} $text {} text
    set file [open $flow_dir/views_check/$top.$mode.sdc w]
    puts $file $text
    close $file
    read_constraints $flow_dir/views_check/$top.$mode.sdc
    note "[file tail $sdc] read on a top of the block, every object found"

    # -----------------------------------------------------------------------
    # Clock latency and port arcs
    # -----------------------------------------------------------------------

    tee -quiet -variable latency {report_clock_latency -include_internal_latency -digits 3}
    puts $latency
    foreach clock $clock_ports {
        set start   [string first "Clock $clock\n" $latency]
        set section [string range $latency $start [string first "\n\n" $latency $start]]
        if {![regexp -line {^\s*([-0-9.]+)\s+([-0-9.]+) internal clock latency} $section -> internal_min internal_max] ||
            ![regexp -line {^\s*([-0-9.]+)\s+([-0-9.]+) latency$} $section -> total_min total_max]} {
            fault "report_clock_latency gives no internal latency of $clock"
            continue
        }
        note "clock $clock latency $total_min to $total_max ns to the registers of the block, of which $internal_min to $internal_max ns inside it"
    }

    report_checks -path_delay max -group_path_count 2 -format full_clock_expanded -fields {capacitance slew} -digits 3
    report_checks -path_delay min -group_path_count 2 -format full_clock_expanded -fields {capacitance slew} -digits 3

    # Setup is judged at the slow corner and hold at the fast corner, where the
    # constraints' port delays are exact. A path found is read at once, since
    # the next search frees it.
    set judged [expr {$view eq "slow" ? "max" : "min"}]
    set check  [expr {$judged eq "max" ? "setup" : "hold"}]
    foreach clock $clock_ports {
        foreach {name from to} [list inputs [all_inputs] [get_clocks $clock] outputs [get_clocks $clock] [all_outputs]] {
            set paths [find_timing_paths -from $from -to $to -path_delay $judged -sort_by_slack \
                -group_path_count 1 -endpoint_path_count 1]
            if {![llength $paths]} {
                fault "no $check path of $clock at the $name"
                continue
            }
            set slack [get_property [lindex $paths 0] slack]
            note [format "%s at the %s of %s: worst slack %.3f ns at %s" $check $name $clock $slack \
                [get_full_name [get_property [lindex $paths 0] endpoint]]]
            if {$slack < 0} {
                fault "$check slack at the $name of $clock is negative"
            }
        }

        # Clock to output: the latest late arrival and the earliest early one
        set extremes {}
        foreach {side pick} {max max min min} {
            set best {}
            foreach path [find_timing_paths -from [get_clocks $clock] -to [all_outputs] -path_delay $side \
                    -group_path_count 1000 -endpoint_path_count 1] {
                set arrival [get_property [lindex [get_property $path points] end] arrival]
                if {$best eq "" || [tcl::mathfunc::$pick $arrival [lindex $best 0]] == $arrival} {
                    set best [list $arrival [get_full_name [get_property $path endpoint]]]
                }
            }
            if {$best eq ""} {
                fault "no $side path from $clock to an output"
            }
            lappend extremes {*}$best
        }
        if {[llength $extremes] == 4} {
            note [format "clock %s to output through the model: latest %.3f ns at %s, earliest %.3f ns at %s" \
                $clock {*}$extremes]
        }
    }
}

close $report
if {[llength $faults]} {
    error "views check: [llength $faults] faults in $label: [join $faults {; }]"
}
puts "views check: $label read back without a fault"
