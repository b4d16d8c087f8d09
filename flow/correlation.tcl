# ---------------------------------------------------------------------------
# correlation.tcl   Flow timing of the sign-off's worst endpoints
# ---------------------------------------------------------------------------

# The routed database on the slow corner's SPEF of the views, in the func
# mode, with the constraints read either before the SPEF, as the flow's
# stages read them, or after it, as the sign-off does. The port budgets'
# reference registers are chosen when the constraints are read, so the
# order moves the input ports' paths.

source [file join [file dirname [info script]] setup.tcl]

set order     $::env(ORDER)
set endpoints $::env(ENDPOINTS)
set result    $::env(RESULT)

open_checkpoint final {slow}
set ::clock_tree_built 1
switch $order {
    constraints_first {
        read_constraints constraints/$design.func.sdc
        read_spef -corner slow $flow_dir/views/$design.slow.spef
    }
    parasitics_first {
        read_spef -corner slow $flow_dir/views/$design.slow.spef
        read_constraints constraints/$design.func.sdc
    }
    default {
        error "correlation: ORDER is constraints_first or parasitics_first, not $order"
    }
}

# Setup slack of each endpoint
set file [open $endpoints]
set pins [split [string trim [read $file]] \n]
close $file
if {![llength $pins]} {
    error "correlation: no endpoint in $endpoints"
}

set out [open $result.part w]
foreach name $pins {
    set pin [get_pins -quiet $name]
    if {![llength $pin]} {
        error "correlation: no pin $name"
    }
    set path [lindex [find_timing_paths -to $pin -path_delay max -corner slow] 0]
    if {$path eq ""} {
        error "correlation: no setup path to $name"
    }
    puts $out [format "%s\t%.4f\t%s" $name [sta::time_sta_ui [$path slack]] [get_full_name [get_property $path startpoint]]]
}
close $out
file rename -force $result.part $result
puts "correlation: [llength $pins] endpoints timed with $order"
