# ---------------------------------------------------------------------------
# clock_arrivals.tcl   Register clock arrivals, skew and SRAM clock lead
# ---------------------------------------------------------------------------

# report_clock_skew and report_clock_latency pair one corner's early arrivals
# with another's late ones when two corners are loaded, which reads as a
# skew of over a nanosecond here. Skew and insertion delay are therefore
# taken from each register's own late arrival, one corner at a time.

# Late arrival of the rising clock edge at a pin in ns, as {clock {corner time}}
proc late_clock_arrival {pin} {
    set vertex   [lindex [$pin vertices] 0]
    set arrivals {}
    set paths    [$vertex path_iterator rise max]
    while {[$paths has_next]} {
        set path [$paths next]
        if {![regexp {^\S+ (\S+) \S+ (\S+) \^ \(clock prop} [$path tag] -> corner clock]} {
            continue
        }
        set time [sta::time_sta_ui [$path arrival]]
        if {![dict exists $arrivals $clock $corner] || $time > [dict get $arrivals $clock $corner]} {
            dict set arrivals $clock $corner $time
        }
    }
    $paths finish
    return $arrivals
}

# The clock gate or port that a clock pin hangs from, through tree buffers
proc clock_branch {iterm} {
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
            return [$inst getName]
        }
        set net NULL
        foreach pin [$inst getITerms] {
            if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
                set net [$pin getNet]
                break
            }
        }
    }
    error "clocks: the clock of [[$iterm getInst] getName] reaches no gate or port"
}

# Register clock pins, without the macros, as {pin iterm}
proc register_clock_pins {} {
    set found {}
    foreach pin [sta::all_registers -clock_pins] {
        set iterm [sta::sta_to_db_pin $pin]
        if {$iterm eq "NULL" || [[[$iterm getInst] getMaster] isBlock]} {
            continue
        }
        lappend found $pin $iterm
    }
    return $found
}

# Clock pins of the registers that drive and capture one SRAM port. The
# port's pins share the prefix of its clock pin, such as A_.
proc sram_port_registers {inst prefix} {
    set clock_pin_of {}
    foreach {pin iterm} [register_clock_pins] {
        dict set clock_pin_of [sta::get_full_name [$pin instance]] $pin
    }
    set inputs  {}
    set outputs {}
    foreach iterm [$inst getITerms] {
        set name [[$iterm getMTerm] getName]
        if {[$iterm getNet] eq "NULL" || ![string match ${prefix}* $name] ||
            [string match *BIST* $name] || [string match *CLK $name]} {
            continue
        }
        set pin [sta::find_pin [$inst getName]/$name]
        if {[$iterm isInputSignal]} {
            lappend inputs $pin
        } elseif {[$iterm isOutputSignal]} {
            lappend outputs $pin
        }
    }
    set names {}
    if {[llength $inputs]} {
        foreach pin [get_fanin -to $inputs -startpoints_only -flat] {
            lappend names [sta::get_full_name [$pin instance]]
        }
    }
    if {[llength $outputs]} {
        foreach pin [get_fanout -from $outputs -endpoints_only -flat] {
            lappend names [sta::get_full_name [$pin instance]]
        }
    }
    set registers {}
    foreach name [lsort -unique $names] {
        if {[dict exists $clock_pin_of $name]} {
            lappend registers [dict get $clock_pin_of $name]
        }
    }
    if {![llength $registers]} {
        error "clocks: no register drives or captures [$inst getName] port $prefix"
    }
    return $registers
}

proc mean {values} {
    return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# Mean late arrival of a list of clock pins at one corner
proc mean_late_arrival {pins corner} {
    set times {}
    foreach pin $pins {
        dict for {clock arrivals} [late_clock_arrival $pin] {
            if {[dict exists $arrivals $corner]} {
                lappend times [dict get $arrivals $corner]
            }
        }
    }
    if {![llength $times]} {
        error "clocks: no clock arrival at $corner"
    }
    return [mean $times]
}

# SRAM clock pins as {instance pin}
proc sram_clock_pins {} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] eq "NULL" || ![$iterm isInputSignal]} {
                continue
            }
            set name [[$iterm getMTerm] getName]
            if {[sta::is_clock [sta::find_pin [$inst getName]/$name]]} {
                lappend found [list $inst $name]
            }
        }
    }
    return $found
}

# ---------------------------------------------------------------------------
# Report
# ---------------------------------------------------------------------------

# Writes the skew and insertion delay of each clock and clock gate at each
# corner, and the lead of each SRAM clock pin over its registers, and returns
# {clock {corner {mean spread}}}
proc report_clock_arrivals {file} {
    sta::worst_slack_cmd max
    set by_clock  {}
    set by_branch {}
    foreach {pin iterm} [register_clock_pins] {
        set branch [clock_branch $iterm]
        dict for {clock arrivals} [late_clock_arrival $pin] {
            dict for {corner time} $arrivals {
                dict lappend by_clock  [list $clock $corner] $time
                dict lappend by_branch [list $clock $branch $corner] $time
            }
        }
    }
    if {![dict size $by_clock]} {
        error "clocks: no register has a propagated clock arrival"
    }

    set out [open $file w]
    puts $out "Late arrival of the rising clock edge at register clock pins (ns), one corner at a time\n"
    puts $out [format "%-6s %-6s %9s %9s %9s %9s %9s" clock corner registers earliest mean latest spread]
    set summary {}
    foreach key [lsort [dict keys $by_clock]] {
        lassign $key clock corner
        set times [lsort -real [dict get $by_clock $key]]
        set spread [expr {[lindex $times end] - [lindex $times 0]}]
        dict set summary $clock $corner [list [mean $times] $spread]
        puts $out [format "%-6s %-6s %9d %9.3f %9.3f %9.3f %9.3f" $clock $corner [llength $times] \
            [lindex $times 0] [mean $times] [lindex $times end] $spread]
    }

    puts $out "\nBy clock gate or port\n"
    puts $out [format "%-6s %-36s %-6s %9s %9s %9s %9s" clock branch corner registers earliest mean latest]
    foreach key [lsort [dict keys $by_branch]] {
        lassign $key clock branch corner
        set times [lsort -real [dict get $by_branch $key]]
        puts $out [format "%-6s %-36s %-6s %9d %9.3f %9.3f %9.3f" $clock $branch $corner [llength $times] \
            [lindex $times 0] [mean $times] [lindex $times end]]
    }

    puts $out "\nSRAM clock pins against the registers that drive and capture their port\n"
    puts $out [format "%-44s %-6s %9s %9s %9s" pin corner arrival registers lead]
    foreach entry [sram_clock_pins] {
        lassign $entry inst name
        set prefix    [lindex [split $name _] 0]_
        set registers [sram_port_registers $inst $prefix]
        dict for {clock arrivals} [late_clock_arrival [sta::find_pin [$inst getName]/$name]] {
            dict for {corner time} $arrivals {
                set reference [mean_late_arrival $registers $corner]
                puts $out [format "%-44s %-6s %9.3f %9.3f %9.3f" [$inst getName]/$name $corner $time \
                    $reference [expr {$reference - $time}]]
            }
        }
    }
    close $out
    return $summary
}
