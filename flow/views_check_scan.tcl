# ---------------------------------------------------------------------------
# views_check_scan.tcl   Read-back of the scan arcs and antenna figures
# ---------------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]

set view    $::env(VIEW)
set views   $flow_dir/views
set lef     [expr {[info exists ::env(CHECK_LEF)] ? $::env(CHECK_LEF) : "$views/$design.antenna.lef"}]
set label   $view
set report  [open $::env(CHECK_REPORT) a]
set work    $flow_dir/views_check_scan
set faults  {}
file mkdir $work

# Inputs that the block never reads, as in the read-back of release 1.0
set unread_inputs {htrans[0]}
set clock_ports   {clk hclk}
set scan_controls {scan_en scan_mode}

proc note {line} {
    puts $::report [format "%-11s %s" $::label $line]
    puts "views check: $line"
}

proc fault {line} {
    lappend ::faults $line
    puts "views check: fault: $line"
}

# Tool messages while a view is read are faults of the view
proc read_quietly {command} {
    tee -quiet -variable messages $command
    puts -nonewline $messages
    foreach line [regexp -all -inline -line {^.*(?:WARNING|ERROR|Warning|Error).*$} $messages] {
        fault "[lindex $command end]: $line"
    }
}

proc read_text {path} {
    if {![file readable $path]} {
        error "views check: $path is missing"
    }
    set file [open $path]
    set text [read $file]
    close $file
    return $text
}

proc write_text {path text} {
    set file [open $path w]
    puts -nonewline $file $text
    close $file
}

# {macro {pin {gate layer diff layer}}} from LEF text, default oxide only
proc antenna_figures {text} {
    set figures {}
    set macro ""
    set pin   ""
    set oxide OXIDE1
    foreach line [split $text \n] {
        if {[regexp {^\s*MACRO\s+(\S+)} $line -> macro]} {
            continue
        }
        if {$macro eq ""} {
            continue
        }
        if {[regexp {^\s*PIN\s+(\S+)} $line -> pin]} {
            set oxide OXIDE1
            dict set figures $macro $pin {0.0 {} 0.0 {}}
        } elseif {[regexp {^\s*END\s+(\S+)} $line -> name]} {
            if {$name eq $pin} {
                set pin ""
            } elseif {$name eq $macro} {
                set macro ""
            }
        } elseif {$pin ne ""} {
            regexp {^\s*ANTENNAMODEL\s+(\w+)} $line -> oxide
            lassign [dict get $figures $macro $pin] gate gate_layer diff diff_layer
            if {$oxide eq "OXIDE1" && [regexp {^\s*ANTENNAGATEAREA\s+([0-9.eE+-]+)(?:\s+LAYER\s+(\S+))?} $line -> gate gate_layer]} {
                dict set figures $macro $pin [list $gate $gate_layer $diff $diff_layer]
            } elseif {[regexp {^\s*ANTENNADIFFAREA\s+([0-9.eE+-]+)(?:\s+LAYER\s+(\S+))?} $line -> diff diff_layer]} {
                dict set figures $macro $pin [list $gate $gate_layer $diff $diff_layer]
            }
        }
    }
    return $figures
}

# A top with one port per block pin, named after it; with cells, each input
# of the block is driven by a buffer and each output loads one instead
proc write_top {path top signal_pins {cell ""}} {
    set ports   {}
    set lines   {}
    set buses   {}
    set nets    {}
    dict for {name pin} $signal_pins {
        set direction [string tolower [lindex $pin 0]]
        if {[regexp {^(\w+)\[(\d+)\]$} $name -> base bit]} {
            dict lappend buses $base $bit
            dict set bus_directions $base $direction
        } else {
            lappend nets $name
            lappend ports $name
            lappend lines [expr {$cell eq "" ? "  $direction $name;" : "  wire $name;"}]
        }
    }
    dict for {base bits} $buses {
        set range "\[[tcl::mathfunc::max {*}$bits]:[tcl::mathfunc::min {*}$bits]\]"
        lappend ports $base
        lappend lines [expr {$cell eq "" ? "  [dict get $bus_directions $base] $range $base;" : "  wire $range $base;"}]
    }
    set connections [lmap port $ports {format ".%s(%s)" $port $port}]
    if {$cell ne ""} {
        set index 0
        dict for {name pin} $signal_pins {
            set pin_of_cell [expr {[lindex $pin 0] eq "INPUT" ? "X" : "A"}]
            lappend lines "  $cell cell_$index (.${pin_of_cell}($name));"
            incr index
        }
    }
    set file [open $path w]
    puts $file "module $top ([expr {$cell eq "" ? [join $ports {, }] : ""}]);"
    puts $file [join $lines \n]
    puts $file "  $::design u_block ([join $connections {, }]);"
    puts $file "endmodule"
    close $file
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

# Signal pins by name as {direction layer}
set signal_pins {}
foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
        continue
    }
    set layers {}
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            lappend layers [[$box getTechLayer] getName]
        }
    }
    dict set signal_pins [$mterm getName] [list [$mterm getIoType] [lsort -unique $layers]]
}

if {$view eq "lef"} {

    # -----------------------------------------------------------------------
    # Antenna figures as OpenROAD holds them
    # -----------------------------------------------------------------------

    # The database writes its masters back as LEF, so the figures below are
    # those that the reader kept, not the text of the file
    set held $work/[file rootname [file tail $lef]].held.lef
    odb::write_macro_lef [$master getLib] $held
    set held_figures [antenna_figures [read_text $held]]
    if {![dict exists $held_figures $design]} {
        error "views check: OpenROAD writes back no macro $design"
    }
    set figures {}
    dict for {name figure} [dict get $held_figures $design] {
        lassign $figure gate gate_layer diff diff_layer
        if {$gate_layer ne ""} {
            dict set figures $name GATE [list $gate $gate_layer]
        }
        if {$diff_layer ne ""} {
            dict set figures $name DIFF [list $diff $diff_layer]
        }
    }

    # Every input states its gate area on its own layer, every output its
    # diffusion on its own layer or above
    set with    {}
    set without {}
    dict for {name pin} $signal_pins {
        lassign $pin direction layers
        set needed [expr {$direction eq "INPUT" ? "GATE" : "DIFF"}]
        if {![dict exists $figures $name $needed]} {
            lappend without $name
            continue
        }
        lassign [dict get $figures $name $needed] value layer
        set pin_level    [[[ord::get_db_tech] findLayer [lindex $layers 0]] getRoutingLevel]
        set figure_level [[[ord::get_db_tech] findLayer $layer] getRoutingLevel]
        if {$needed eq "GATE" && $layer ne [lindex $layers 0]} {
            fault "pin $name states its gate area on $layer, not on its own layer $layers"
        }
        if {$needed eq "DIFF" && $figure_level < $pin_level} {
            fault "pin $name states its diffusion on $layer, below its own layer $layers"
        }
        if {$value <= 0 && $name ni $unread_inputs} {
            fault "pin $name has an ANTENNA${needed}AREA of $value"
        }
        if {$value != 0 && $name in $unread_inputs} {
            fault "pin $name is never read, but states a gate area of $value"
        }
        dict set with $name [list $needed $value $layer]
    }
    if {[llength $without]} {
        fault "[llength $without] signal pins without their antenna figure: [join [lrange $without 0 9] {, }]"
    }
    note [format "%s: %d signal pins, %d with their antenna figure, %d without" \
        [file tail $lef] [dict size $signal_pins] [dict size $with] [llength $without]]
    foreach kind {GATE DIFF} {
        set values {}
        dict for {name figure} $with {
            if {[lindex $figure 0] eq $kind && $name ni $unread_inputs} {
                lappend values [lindex $figure 1]
            }
        }
        if {[llength $values]} {
            note [format "ANTENNA%sAREA on %d pins, %.4f to %.4f um2" $kind [llength $values] \
                [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
        }
    }
    foreach name [list clk hclk {haddr[0]} scan_en scan_mode rst_n {hrdata[0]} {scan_out[0]} {m_axis_tvalid} {htrans[0]}] {
        if {[dict exists $with $name]} {
            lassign [dict get $with $name] kind value layer
            note "  $name: ANTENNA${kind}AREA $value LAYER $layer"
        }
    }

    # -----------------------------------------------------------------------
    # Figures against the netlist view
    # -----------------------------------------------------------------------

    # The netlist view names the cell pins on each port's net, and the kit's
    # LEF gives their figures, so each sum is found again apart from the
    # database that the abstract came from
    set kit_figures {}
    foreach path [concat [list $cell_lef] [lmap sram $sram_masters {set path $kit/sg13g2_sram/lef/$sram.lef}]] {
        set kit_figures [dict merge $kit_figures [antenna_figures [read_text $path]]]
    }
    set sums {}
    foreach name [dict keys $signal_pins] {
        dict set sums $name {0.0 0.0}
    }
    foreach statement [split [read_text $views/$design.v] {;}] {
        if {![regexp {^\s*(sg13g2_\w+|RM_IHPSG13_\w+)\s+(\S+)\s*\((.*)\)\s*$} $statement -> cell instance connections]} {
            continue
        }
        foreach {match cell_pin net} [regexp -all -inline {\.(\w+)\(\s*([^()\s]+)\s*\)} $connections] {
            if {![dict exists $sums $net]} {
                continue
            }
            if {![dict exists $kit_figures $cell $cell_pin]} {
                fault "$cell/$cell_pin on port $net has no figures in the kit's LEF"
                continue
            }
            lassign [dict get $sums $net] gate diff
            lassign [dict get $kit_figures $cell $cell_pin] cell_gate gate_layer cell_diff diff_layer
            dict set sums $net [list [expr {$gate + $cell_gate}] [expr {$diff + $cell_diff}]]
        }
    }
    set agreed 0
    dict for {name figure} $with {
        lassign $figure kind value layer
        set expected [lindex [dict get $sums $name] [expr {$kind eq "GATE" ? 0 : 1}]]
        if {abs($expected - $value) > 0.0005} {
            fault "pin $name states ANTENNA${kind}AREA $value, the netlist view gives $expected"
        } else {
            incr agreed
        }
    }
    note "$agreed figures agree with the cells on each port's net in [file tail $views/$design.v] within 0.0005 um2"

    # -----------------------------------------------------------------------
    # Chip check on a test top
    # -----------------------------------------------------------------------

    # The block sits inside a margin of whole tracks, and every pin is wired
    # to one buffer placed out in the margin, so that the global route gives
    # each pin's net a wire that the antenna checker can judge
    set top     ${design}_antenna_top
    set netlist $work/$top.v
    write_top $netlist $top $signal_pins sg13g2_buf_1
    # The test top is no view, and its cells need no timing
    read_verilog $netlist
    link_design $top

    set dbu      [[ord::get_db_tech] getDbUnitsPerMicron]
    set width    [expr {double([$master getWidth]) / $dbu}]
    set height   [expr {double([$master getHeight]) / $dbu}]
    set margin_x [expr {250 * $track_pitch_x}]
    set margin_y [expr {286 * $track_pitch_y}]
    set reach    40.0
    initialize_floorplan -site $site \
        -die_area  [list 0 0 [expr {$width + 2 * $margin_x}] [expr {$height + 2 * $margin_y}]] \
        -core_area [list 0 0 [expr {$width + 2 * $margin_x}] [expr {$height + 2 * $margin_y}]]
    foreach layer $routing_tracks {
        make_tracks $layer -x_offset 0 -x_pitch $track_pitch_x -y_offset 0 -y_pitch $track_pitch_y
    }
    make_tracks $supply_layer
    make_tracks TopMetal2

    set block [ord::get_db_block]
    set macro [$block findInst u_block]
    $macro setOrigin [expr {round($margin_x * $dbu)}] [expr {round($margin_y * $dbu)}]
    $macro setPlacementStatus FIRM
    foreach iterm [$macro getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            continue
        }
        set box [$iterm getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        set macro_box [$macro getBBox]
        set step [expr {round($reach * $dbu)}]
        if {[$box xMin] <= [$macro_box xMin]} {
            set x [expr {[$macro_box xMin] - $step}]
        } elseif {[$box xMax] >= [$macro_box xMax]} {
            set x [expr {[$macro_box xMax] + $step}]
        } elseif {[$box yMin] <= [$macro_box yMin]} {
            set y [expr {[$macro_box yMin] - $step}]
        } else {
            set y [expr {[$macro_box yMax] + $step}]
        }
        foreach other [$net getITerms] {
            set inst [$other getInst]
            if {$inst ne $macro} {
                $inst setLocation $x $y
                $inst setPlacementStatus PLACED
            }
        }
    }

    set_routing_layers -signal $signal_layers
    tee -quiet -variable messages {global_route -allow_congestion}
    puts -nonewline $messages
    set antenna_report $work/$top.antenna.rpt
    tee -quiet -variable messages [list check_antennas -verbose -report_file $antenna_report]
    puts -nonewline $messages
    if {![regexp {Found (\d+) net violations} $messages -> violations]} {
        fault "check_antennas gives no count of violations"
    }

    # The checker reports a pin of the block as a gate only when the pin
    # states a gate area. On a net with diffusion it takes the cumulative
    # diffusion ratio, which the kit sets above the plain one, so an output's
    # net that is held to more than a layer's plain ratio has seen the pin's
    # diffusion.
    set seen_gates {}
    set diffusion_rules {}
    set net   ""
    set layer ""
    foreach line [split [read_text $antenna_report] \n] {
        if {[regexp {^\s*Net:\s+(\S+)} $line -> net]} {
            continue
        }
        if {[regexp {^\s*Layer:\s+(\S+)} $line -> name]} {
            set layer [[ord::get_db_tech] findLayer $name]
            continue
        }
        if {[regexp "Pin:\\s+u_block/(\\S+) \\($design\\)" $line -> pin]} {
            lappend seen_gates $pin
        }
        if {[dict exists $signal_pins $net] && [lindex [dict get $signal_pins $net] 0] eq "OUTPUT" &&
            $layer ne "" && [$layer hasDefaultAntennaRule] &&
            [regexp {Required ratio:\s+([0-9.]+) \(Cumulative area\)} $line -> ratio] &&
            $ratio > [[$layer getDefaultAntennaRule] getCAR]} {
            lappend diffusion_rules $net
        }
    }
    set inputs  {}
    set outputs {}
    dict for {name pin} $signal_pins {
        if {[lindex $pin 0] eq "INPUT" && $name ni $unread_inputs} {
            lappend inputs $name
        } elseif {[lindex $pin 0] eq "OUTPUT"} {
            lappend outputs $name
        }
    }
    set blind_inputs  {}
    set blind_outputs {}
    foreach name $inputs {
        if {$name ni $seen_gates} {
            lappend blind_inputs $name
        }
    }
    foreach name $outputs {
        if {$name ni $diffusion_rules} {
            lappend blind_outputs $name
        }
    }
    if {[llength $blind_inputs]} {
        fault "check_antennas sees no gate on [llength $blind_inputs] inputs of the block: [join [lrange $blind_inputs 0 9] {, }]"
    }
    if {[llength $blind_outputs]} {
        fault "check_antennas sees no diffusion on [llength $blind_outputs] outputs of the block: [join [lrange $blind_outputs 0 9] {, }]"
    }
    note [format "check_antennas on a test top: %d of %d read inputs seen as gates, %d of %d outputs judged with their diffusion, %s net violations" \
        [expr {[llength $inputs] - [llength $blind_inputs]}] [llength $inputs] \
        [expr {[llength $outputs] - [llength $blind_outputs]}] [llength $outputs] $violations]
}

# ---------------------------------------------------------------------------
# Liberty model of one corner
# ---------------------------------------------------------------------------

if {$view ne "lef"} {
    set cell_corner [lindex [corner_views $view] 0]
    set library ${design}_$cell_corner
    set liberty [expr {[info exists ::env(CHECK_LIBERTY)] ? $::env(CHECK_LIBERTY) : "$views/$design.$view.func_shift.lib"}]
    if {![file readable $liberty]} {
        error "views check: $liberty is missing"
    }
    read_liberty $cell_lib_dir/sg13g2_stdcell_$cell_corner.lib
    read_quietly [list read_liberty $liberty]

    set cell [get_lib_cells -quiet $library/$design]
    if {$cell eq ""} {
        error "views check: $liberty holds no cell $library/$design"
    }

    # Arcs by pin as a list of {role clock}
    set arcs {}
    foreach arc_set [$cell timing_arc_sets] {
        set from [$arc_set from]
        dict lappend arcs [[$arc_set to] name] [list [$arc_set role] [expr {$from eq "NULL" ? "" : [$from name]}]]
    }

    set model_pins {}
    foreach port [get_lib_pins $library/$design/*] {
        if {![$port is_bus]} {
            lappend model_pins [get_name $port]
        }
    }
    if {[lsort $model_pins] ne [lsort [dict keys $signal_pins]]} {
        fault "pins of [file tail $liberty] and of [file tail $lef] differ"
    }

    # Each scan control needs setup and hold against both clocks. rst_n is
    # asynchronous and has no hold check.
    dict for {name pin} $signal_pins {
        if {$name in $clock_ports} {
            set needed {{{max clock tree path} {}} {{min clock tree path} {}}}
        } elseif {[lindex $pin 0] eq "OUTPUT"} {
            set needed {{{Reg Clk to Q} {}}}
        } elseif {$name in $unread_inputs} {
            set needed {}
        } elseif {$name in $scan_controls} {
            set needed {{setup clk} {hold clk} {setup hclk} {hold hclk}}
        } elseif {$name eq "rst_n"} {
            set needed {{setup {}}}
        } else {
            set needed {{setup {}} {hold {}}}
        }
        set found [expr {[dict exists $arcs $name] ? [dict get $arcs $name] : {}}]
        foreach arc $needed {
            lassign $arc role clock
            if {$clock eq ""} {
                set match [lsearch -index 0 -exact $found $role]
            } else {
                set match [lsearch -exact $found $arc]
            }
            if {$match < 0} {
                fault "pin $name has no $role arc[expr {$clock eq "" ? "" : " against $clock"}]"
            }
        }
    }
    note "[file tail $liberty]: library $library, [dict size $signal_pins] pins, the same names as the abstract"
    foreach name [concat $scan_controls rst_n] {
        set roles {}
        foreach arc [lsort -unique [expr {[dict exists $arcs $name] ? [dict get $arcs $name] : {}}]] {
            lappend roles [join $arc { against }]
        }
        note "arcs of $name: [expr {[llength $roles] ? [join $roles {, }] : {none}}]"
    }

    # -----------------------------------------------------------------------
    # Shift mode on a top of the block
    # -----------------------------------------------------------------------

    set top ${design}_top
    set netlist $work/$top.v
    write_top $netlist $top $signal_pins
    read_quietly [list read_verilog $netlist]
    read_quietly [list link_design $top]

    # The SDC view holds both scan controls constant, which disables their
    # arcs; a top that times the scan enable's change lifts the case analysis
    # on its own ports, as is done here
    set sdc $views/$design.shift.sdc
    set text [read_text $sdc]
    regsub -line -all {^current_design .*$} $text {} text
    write_text $work/$top.shift.sdc $text
    read_constraints $work/$top.shift.sdc
    unset_case_analysis [get_ports scan_en]
    unset_case_analysis [get_ports scan_mode]

    set judged [expr {$view eq "slow" ? "max" : "min"}]
    set check  [expr {$judged eq "max" ? "setup" : "hold"}]
    foreach name $scan_controls {
        foreach clock $clock_ports {
            set paths [find_timing_paths -from [get_ports $name] -to [get_clocks $clock] -path_delay $judged \
                -sort_by_slack -group_path_count 1 -endpoint_path_count 1]
            if {![llength $paths]} {
                fault "no $check path from $name to $clock in the shift mode"
                continue
            }
            set slack [get_property [lindex $paths 0] slack]
            note [format "shift mode, %s from %s to %s: worst slack %.3f ns" $check $name $clock $slack]
            if {$slack < 0} {
                fault "$check slack from $name to $clock is negative in the shift mode"
            }
        }
    }
}

close $report
if {[llength $faults]} {
    error "views check: [llength $faults] faults in $label: [join $faults {; }]"
}
puts "views check: $label read back without a fault"
