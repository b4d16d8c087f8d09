# ---------------------------------------------------------------------------
# views_antenna.tcl   Antenna figures on the pins of the abstract
# ---------------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]

set views    $flow_dir/views
set abstract $views/$design.lef
set output   $views/$design.antenna.lef

proc read_text {path} {
    if {![file readable $path]} {
        error "views: $path is missing"
    }
    set file [open $path]
    set text [read $file]
    close $file
    return $text
}

# ---------------------------------------------------------------------------
# Figures of the kit's cells
# ---------------------------------------------------------------------------

# {master {pin {gate area diff area}}} from the kit's cell and SRAM LEF. A
# pin that gives a figure on several layers takes the largest, as the
# antenna checker does. Only the default oxide model is read.
set figures {}
set lef_files [list $cell_lef]
foreach master $sram_masters {
    lappend lef_files $kit/sg13g2_sram/lef/$master.lef
}
foreach path $lef_files {
    set master ""
    set pin    ""
    set oxide  OXIDE1
    foreach line [split [read_text $path] \n] {
        if {[regexp {^\s*MACRO\s+(\S+)} $line -> master]} {
            continue
        }
        if {$master eq ""} {
            continue
        }
        if {[regexp {^\s*PIN\s+(\S+)} $line -> pin]} {
            set oxide OXIDE1
            dict set figures $master $pin {0.0 0.0}
        } elseif {[regexp {^\s*END\s+(\S+)} $line -> name]} {
            if {$name eq $pin} {
                set pin ""
            } elseif {$name eq $master} {
                set master ""
            }
        } elseif {$pin ne ""} {
            regexp {^\s*ANTENNAMODEL\s+(\w+)} $line -> oxide
            lassign [dict get $figures $master $pin] gate diff
            if {$oxide eq "OXIDE1" && [regexp {^\s*ANTENNAGATEAREA\s+([0-9.eE+-]+)} $line -> value]} {
                dict set figures $master $pin [list [expr {max($gate, $value)}] $diff]
            } elseif {[regexp {^\s*ANTENNADIFFAREA\s+([0-9.eE+-]+)} $line -> value]} {
                dict set figures $master $pin [list $gate [expr {max($diff, $value)}]]
            }
        }
    }
}
puts "views: figures of [dict size $figures] masters from [llength $lef_files] kit LEF files"

# ---------------------------------------------------------------------------
# Gate and diffusion on each pin's net
# ---------------------------------------------------------------------------

open_checkpoint final
set block [ord::get_db_block]

# Highest routing level of a net's wire, vias counted by their upper layer.
# One decoder serves every net: deleting it from Tcl frees it twice.
set decoder [odb::dbWireDecoder]

proc top_routing_level {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return 0
    }
    set decoder $::decoder
    $decoder begin $wire
    set top 0
    while {[set opcode [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
        if {$opcode == $::odb::dbWireDecoder_TECH_VIA} {
            set layer [[$decoder getTechVia] getTopLayer]
        } elseif {$opcode == $::odb::dbWireDecoder_VIA} {
            set layer [[$decoder getVia] getTopLayer]
        } elseif {$opcode in [list $::odb::dbWireDecoder_PATH $::odb::dbWireDecoder_JUNCTION \
                $::odb::dbWireDecoder_SHORT $::odb::dbWireDecoder_VWIRE $::odb::dbWireDecoder_RECT]} {
            set layer [$decoder getLayer]
        } else {
            continue
        }
        set top [expr {max($top, [$layer getRoutingLevel])}]
    }
    return $top
}

# Gate area is given on the pin's own layer and diffusion on the highest
# layer that the net takes inside. Where the route inside climbs above the
# pin, the gate is then counted from the earliest layer and the diffusion
# from the last, so either figure errs to the safe side.
set tech    [ord::get_db_tech]
set pins    {}
set missing {}
set climbs  {}
set unread  {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set name [$bterm getName]
    set net  [$bterm getNet]
    set pin_level 0
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set pin_level [expr {max($pin_level, [[$box getTechLayer] getRoutingLevel])}]
        }
    }
    if {$net eq "NULL" || $pin_level == 0} {
        lappend missing "$name has no net or no pin shape"
        continue
    }

    set gate 0.0
    set diff 0.0
    foreach iterm [$net getITerms] {
        set mterm  [$iterm getMTerm]
        set master [[$mterm getMaster] getName]
        set term   [$mterm getName]
        if {![dict exists $figures $master $term]} {
            lappend missing "$name: $master/$term is in no kit LEF"
            continue
        }
        lassign [dict get $figures $master $term] cell_gate cell_diff
        set io [$mterm getIoType]
        if {$io eq "INPUT" && $cell_gate == 0 && [[$mterm getMaster] getType] ne "CORE_ANTENNACELL"} {
            lappend missing "$name: input $master/$term has no ANTENNAGATEAREA"
        }
        if {$io eq "OUTPUT" && $cell_diff == 0} {
            lappend missing "$name: output $master/$term has no ANTENNADIFFAREA"
        }
        set gate [expr {$gate + $cell_gate}]
        set diff [expr {$diff + $cell_diff}]
    }
    if {[llength [$net getBTerms]] > 1} {
        lappend missing "$name shares net [$net getName] with another port"
    }

    set direction [$bterm getIoType]
    if {$direction eq "OUTPUT" && $diff == 0} {
        lappend missing "$name: output net [$net getName] has no driver with diffusion inside"
    }
    if {$direction eq "INPUT" && $gate == 0} {
        lappend unread $name
    }

    set route_level [top_routing_level $net]
    if {$route_level == 0 && [llength [$net getITerms]]} {
        lappend missing "$name: net [$net getName] has no routed wire"
        continue
    }
    set diff_level [expr {max($pin_level, $route_level)}]
    if {$route_level > $pin_level} {
        dict incr climbs [[$tech findRoutingLayer $route_level] getName]
    }
    dict set pins $name [list $gate [[$tech findRoutingLayer $pin_level] getName] \
        $diff [[$tech findRoutingLayer $diff_level] getName]]
}

if {[llength $missing]} {
    error "views: [llength $missing] faults in the antenna figures: [join $missing {; }]"
}
if {[llength $unread]} {
    puts "views: inputs that reach no gate inside, given a gate area of 0: [join $unread {, }]"
}
dict for {layer count} $climbs {
    puts "views: $count pin nets rise above their pin to $layer inside, so their diffusion is given on $layer"
}

# ---------------------------------------------------------------------------
# Abstract with the figures
# ---------------------------------------------------------------------------

# The figures go after the pin's USE statement, where the kit's LEF puts
# them. An input that reaches no gate inside states a gate area of 0, so
# that the chip's checker does not take the figure for a missing one.
set text  [read_text $abstract]
if {[regexp {ANTENNA\w*AREA} $text]} {
    error "views: $abstract already holds antenna figures"
}
set lines {}
set pin   ""
set done  {}
foreach line [split $text \n] {
    lappend lines $line
    if {[regexp {^\s*PIN\s+(\S+)} $line -> pin]} {
        continue
    }
    if {$pin ne "" && [dict exists $pins $pin] && [regexp {^(\s*)USE\s+(SIGNAL|CLOCK)\s*;} $line -> indent]} {
        lassign [dict get $pins $pin] gate gate_layer diff diff_layer
        if {$diff > 0} {
            lappend lines [format "%sANTENNADIFFAREA %.4f LAYER %s ;" $indent $diff $diff_layer]
        }
        if {$gate > 0 || $pin in $unread} {
            lappend lines "${indent}ANTENNAMODEL OXIDE1 ;"
            lappend lines [format "%s  ANTENNAGATEAREA %.4f LAYER %s ;" $indent $gate $gate_layer]
        }
        lappend done $pin
        set pin ""
    }
}
set left {}
foreach name [dict keys $pins] {
    if {$name ni $done} {
        lappend left $name
    }
}
if {[llength $left]} {
    error "views: [llength $left] pins of the block are not signal pins of $abstract: [lrange $left 0 5]"
}

set file [open $output.part w]
puts -nonewline $file [join $lines \n]
close $file
file rename -force $output.part $output

set with_gate 0
set with_diff 0
dict for {name figure} $pins {
    lassign $figure gate gate_layer diff diff_layer
    if {$gate > 0} { incr with_gate }
    if {$diff > 0} { incr with_diff }
}
puts "views: [file tail $output] in $views, [dict size $pins] signal pins, $with_gate with gate area, $with_diff with diffusion area"
