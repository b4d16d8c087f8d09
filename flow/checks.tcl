# ---------------------------------------------------------------------------
# checks.tcl   Checks that stop the flow on a faulty database
# ---------------------------------------------------------------------------

# OpenSTA only warns when an SDC object matches nothing, so any warning or
# error while the constraints are read stops the stage
proc read_constraints {file} {
    if {![file readable $file]} {
        error "constraints: $file is missing"
    }
    tee -quiet -variable messages [list read_sdc $file]
    puts -nonewline $messages
    set faults [regexp -all -inline -line {^.*\[(?:WARNING|ERROR) STA-[0-9]+\].*$} $messages]
    if {[llength $faults]} {
        error "constraints: $file: [join $faults {; }]"
    }
    puts "constraints: $file read cleanly"
}

# check_setup returns nothing useful, so its report is read instead; any
# warning (an unconstrained endpoint, an unclocked register, an input without
# a delay, a loop) stops the stage
proc check_constraints {} {
    tee -quiet -variable messages {check_setup -verbose}
    puts -nonewline $messages
    if {[regexp -line {^Warning:.*$} $messages first]} {
        error "constraints: check_setup: $first"
    }
    tee -quiet -variable messages {report_checks -unconstrained -path_delay max -format end -group_path_count 1}
    if {[regexp {No paths found} $messages] || ![regexp {group} $messages]} {
        error "constraints: report_checks finds no timed path"
    }
    puts "constraints: every endpoint is constrained"
}

# Every supply pin of every instance must sit on a supply net of its own kind
proc check_supplies {} {
    set block [ord::get_db_block]
    set faults {}
    set count 0
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            set kind [[$iterm getMTerm] getSigType]
            if {$kind ni {POWER GROUND}} {
                continue
            }
            incr count
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne $kind} {
                lappend faults "[$inst getName]/[[$iterm getMTerm] getName]"
            }
        }
    }
    if {$count == 0} {
        error "supplies: no supply pin found"
    }
    if {[llength $faults]} {
        error "supplies: [llength $faults] of $count supply pins unconnected, e.g. [lrange $faults 0 4]"
    }
    puts "supplies: all $count supply pins connected"
}

# Macros lie inside the core, on the manufacturing grid, in an orientation
# that their LEF allows, and clear of each other
proc check_macros {} {
    set block  [ord::get_db_block]
    set core   [$block getCoreArea]
    set grid   [expr {round($::manufacturing_grid * [$block getDbUnitsPerMicron])}]
    set macros {}
    set faults {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![$master isBlock]} {
            continue
        }
        set name [$inst getName]
        lappend macros $inst
        if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
            lappend faults "$name is [$inst getPlacementStatus], not fixed"
        }
        set box [$inst getBBox]
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
            [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            lappend faults "$name lies outside the core"
        }
        lassign [$inst getOrigin] x y
        if {$x % $grid || $y % $grid} {
            lappend faults "$name is off the manufacturing grid at ($x, $y)"
        }
        set orient [$inst getOrient]
        set allowed {R0}
        if {[$master getSymmetryX]} { lappend allowed MX }
        if {[$master getSymmetryY]} { lappend allowed MY }
        if {[$master getSymmetryX] && [$master getSymmetryY]} { lappend allowed R180 }
        if {[$master getSymmetryR90]} { lappend allowed R90 R270 MXR90 MYR90 }
        if {$orient ni $allowed} {
            lappend faults "$name has orientation $orient, which its LEF does not allow"
        }
    }
    for {set i 0} {$i < [llength $macros]} {incr i} {
        for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
            set first  [lindex $macros $i]
            set second [lindex $macros $j]
            set a [$first getBBox]
            set b [$second getBBox]
            if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] &&
                [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
                lappend faults "[$first getName] overlaps [$second getName]"
            }
        }
    }
    if {![llength $macros]} {
        error "macros: none found"
    }
    if {[llength $faults]} {
        error "macros: [join $faults {; }]"
    }
    puts "macros: [llength $macros] placed legally"
}
