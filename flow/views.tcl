# ---------------------------------------------------------------------------
# views.tcl   Hand-off views of the routed block
# ---------------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]

set view  $::env(VIEW)
set views $flow_dir/views
file mkdir $views

proc read_text {path} {
    set file [open $path]
    set text [read $file]
    close $file
    return $text
}

proc write_text {path text} {
    set file [open $path.part w]
    puts -nonewline $file $text
    close $file
    file rename -force $path.part $path
}

# ---------------------------------------------------------------------------
# Netlists and abstract
# ---------------------------------------------------------------------------

if {$view eq "netlist"} {
    open_checkpoint final {slow}

    # Fill cells have no function and no Liberty view
    write_verilog -remove_cells $fill_cells $views/$design.v
    write_verilog -remove_cells $fill_cells -include_pwr_gnd $views/$design.pg.v
    write_abstract_lef -bloat_occupied_layers $views/$design.lef

    puts "views: $design.v, $design.pg.v and $design.lef in $views"
    exit
}

# ---------------------------------------------------------------------------
# Boundary constraints of one mode
# ---------------------------------------------------------------------------

if {$view in {func shift}} {
    open_checkpoint final {slow fast}
    foreach corner {slow fast} {
        read_spef -corner $corner $views/$design.$corner.spef
    }
    set ::clock_tree_built 1
    read_constraints constraints/$design.$view.sdc

    # The block times its port delays against a register that sits at the
    # mean clock arrival, which the top cannot name. The delays are referred
    # to the clock ports instead by adding that arrival: the slow corner's to
    # -max delays and the fast corner's to -min delays, so the budgets are
    # exact for setup at the slow corner and for hold at the fast corner.
    set arrivals {}
    foreach clock [lmap object [all_clocks] {get_name $object}] {
        foreach corner {slow fast} {
            dict set arrivals $clock $corner [mean_clock_arrival $clock $corner]
        }
    }

    write_sdc -no_timestamp $views/$design.$view.sdc.raw
    set text [read_text $views/$design.$view.sdc.raw]
    file delete $views/$design.$view.sdc.raw

    set lines {}
    set referred 0
    foreach line [split $text \n] {
        set pattern {^(set_input_delay|set_output_delay) (\S+) -clock \[get_clocks \{(\S+)\}\] (-min|-max) (.*)-reference_pin \[get_pins \{[^\}]*\}\] (\[get_ports .*)$}
        if {[regexp $pattern $line -> command delay clock side options ports]} {
            set arrival [dict get $arrivals $clock [expr {$side eq "-max" ? "slow" : "fast"}]]
            set delay   [expr {$command eq "set_input_delay" ? $delay + $arrival : $delay - $arrival}]
            set line    [format "%s %.4f -clock \[get_clocks {%s}\] %s %s%s" $command $delay $clock $side $options $ports]
            incr referred
        } elseif {[regexp {reference_pin|get_pins|get_cells|get_nets} $line]} {
            error "views: $view constraints still name an object inside the block: $line"
        }
        lappend lines $line
    }
    if {$referred == 0} {
        error "views: no port delay with a reference pin found in the $view constraints"
    }

    set header [list \
        "# $design.$view.sdc written by flow/views.tcl from constraints/$design.$view.sdc" \
        "# Port delays are referred to the clock ports: the mean register clock" \
        "# arrival of the block is added to input delays and taken from output" \
        "# delays, the slow corner's for -max and the fast corner's for -min." \
        "# Mean arrivals in ns:"]
    dict for {clock corners} $arrivals {
        lappend header [format "#   %-5s slow %.3f  fast %.3f" $clock [dict get $corners slow] [dict get $corners fast]]
    }
    write_text $views/$design.$view.sdc "[join $header \n]\n[join $lines \n]"
    puts "views: $design.$view.sdc in $views, $referred port delays referred to the clock ports"
    exit
}

# ---------------------------------------------------------------------------
# Parasitics of one corner
# ---------------------------------------------------------------------------

lassign [corner_views $view] cell_corner sram_corner
open_checkpoint final [list $view]

source $flow_scripts/extraction.tcl
set spef [dict get [write_corner_spefs [list $view] $views/$design] $view]
read_spef $spef

# ---------------------------------------------------------------------------
# Liberty model of one corner
# ---------------------------------------------------------------------------

# One corner per session: with several loaded, the fast model would take the
# slow corner's clock to output
set ::timing_views    1
set ::clock_tree_built 1
read_constraints constraints/$design.func.sdc
report_corner_slacks "views $view"

write_timing_model -library_name ${design}_$cell_corner -cell_name $design $views/$design.$view.lib.raw
set text [read_text $views/$design.$view.lib.raw]
file delete $views/$design.$view.lib.raw

# The writer gives the summed area of the instances, without a semicolon; a
# hard macro takes the area of its outline
set block [ord::get_db_block]
set die   [$block getDieArea]
set area  [expr {double([$die dx]) * [$die dy] / [$block getDbUnitsPerMicron] ** 2}]
if {![regsub -line {^(\s*)area : [^;]*;?\s*$} $text [format {\1area : %.4f;} $area] text]} {
    error "views: the $view model has no area"
}

# Supply ports come out as signal inputs; they become supply pins
if {![regexp -line {^\s*nom_voltage\s*:\s*([0-9.]+);} $text -> voltage]} {
    error "views: the $view model has no nominal voltage"
}
set voltage_maps {}
set supplies {}
foreach bterm [$block getBTerms] {
    set kind [$bterm getSigType]
    if {$kind ni {POWER GROUND}} {
        continue
    }
    set name [$bterm getName]
    set pin  [format {pin\("%s"\) \{\s*direction : input;\s*capacitance : [0-9.]+;\s*\}} $name]
    set type [expr {$kind eq "POWER" ? "primary_power" : "primary_ground"}]
    if {![regsub $pin $text "pg_pin(\"$name\") \{\n      voltage_name : $name;\n      pg_type : $type;\n    \}" text]} {
        error "views: the $view model has no plain pin $name to turn into a supply pin"
    }
    lappend voltage_maps "  voltage_map ($name, [expr {$kind eq "POWER" ? $voltage : "0.0"}]);"
    dict set supplies $kind $name
}
if {[dict size $supplies] != 2} {
    error "views: the block needs one power and one ground port, found [dict values $supplies]"
}
regsub -line {^(\s*nom_voltage\s*:.*)$} $text "\\1\n[join $voltage_maps \n]" text
set related [format "\\1\n\\2  related_power_pin : %s;\n\\2  related_ground_pin : %s;" \
    [dict get $supplies POWER] [dict get $supplies GROUND]]
regsub -all {(\n( *)pin\("[^"]+"\) \{\n\s*direction : \w+;)} $text $related text

write_text $views/$design.$view.lib $text
puts [format "views: %s.%s.spef and %s.%s.lib in %s, capacitance scaled by %s, area %.1f um2" \
    $design $view $design $view $views [dict get $capacitance_scale $view] $area]
