# ---------------------------------------------------------------------------
# report_timing.tcl   Timing of a checkpoint in one mode
# ---------------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]
source $flow_scripts/clock_arrivals.tcl

set stage $::env(STAGE)
set mode  $::env(MODE)

# Placement is timed at the slow corner with ideal clocks; from the tree on,
# both corners with propagated clocks, on estimated wires until the routed
# block is extracted
switch $stage {
    detail_place {
        open_checkpoint $stage
        set scenes {}
        set parasitics "ideal clocks, placement parasitics"
    }
    cts - global_route {
        open_checkpoint $stage {slow fast}
        set ::clock_tree_built 1
        set scenes {slow fast}
        set parasitics "propagated clocks, [expr {$stage eq "cts" ? "placement" : "global routing"}] parasitics"
    }
    final {
        open_checkpoint $stage {slow fast}
        set ::clock_tree_built 1
        set scenes {slow fast}
        set parasitics "propagated clocks, extracted parasitics"
    }
    default {
        error "timing: no parasitics known for stage $stage"
    }
}

read_constraints constraints/$design.$mode.sdc
set_wire_parasitics
switch $stage {
    detail_place - cts {
        estimate_parasitics -placement
    }
    global_route {
        estimate_parasitics -global_routing
    }
    final {
        foreach scene $scenes {
            read_spef -corner $scene $flow_dir/views/$design.$scene.spef
        }
    }
}
check_constraints

set report $flow_dir/reports/$stage.$mode.timing.rpt
set file [open $report w]
puts $file "stage $stage, mode $mode, $parasitics\n"
puts $file [format "%-8s %12s %12s %12s %12s" corner "setup WNS" "setup TNS" "hold WNS" "hold TNS"]
if {![llength $scenes]} {
    set values [list \
        [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
        [sta::time_sta_ui [sta::worst_slack_cmd min]] [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]
    puts $file [format "%-8s %12.3f %12.3f %12.3f %12.3f" $corner {*}$values]
    puts [format "timing: %s %s setup WNS %.3f ns, TNS %.3f ns, hold WNS %.3f ns" $stage $mode \
        {*}[lrange $values 0 2]]
} else {
    dict for {scene values} [report_corner_slacks "$stage $mode"] {
        puts $file [format "%-8s %12.3f %12.3f %12.3f %12.3f" $scene {*}$values]
    }
}
close $file

if {![llength $scenes]} {
    tee -quiet -append -file $report {report_checks -path_delay max -group_path_count 5 -format end}
    tee -quiet -append -file $report {report_checks -path_delay max -fields {slew capacitance fanout} -digits 3}
    tee -quiet -append -file $report {report_checks -path_delay min -format end -group_path_count 5}
} else {
    foreach scene $scenes {
        tee -quiet -append -file $report [list report_checks -scenes $scene -path_delay max -group_path_count 5 -format end]
        tee -quiet -append -file $report [list report_checks -scenes $scene -path_delay max -fields {slew capacitance fanout} -digits 3]
        tee -quiet -append -file $report [list report_checks -scenes $scene -path_delay min -group_path_count 5 -format end]
        tee -quiet -append -file $report [list report_checks -scenes $scene -path_delay min -fields {slew capacitance fanout} -digits 3]
    }
    report_clock_arrivals $flow_dir/reports/$stage.$mode.clocks.rpt
}
tee -quiet -append -file $report {report_check_types -max_slew -max_capacitance -max_fanout -violators}
