# ---------------------------------------------------------------------------
# report_timing.tcl   Timing of a checkpoint in one mode
# ---------------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]

set stage $::env(STAGE)
set mode  $::env(MODE)
open_checkpoint $stage
read_constraints constraints/$design.$mode.sdc
set_wire_parasitics
estimate_parasitics -placement
check_constraints

set report $flow_dir/reports/$stage.$mode.timing.rpt
set worst_setup [sta::worst_slack_cmd max]
set worst_hold  [sta::worst_slack_cmd min]
set total_setup [sta::total_negative_slack_cmd max]

set file [open $report w]
puts $file "stage $stage, mode $mode, corner $corner, ideal clocks, placement parasitics\n"
puts $file [format "%-24s %10.3f ns" "setup worst slack" [sta::time_sta_ui $worst_setup]]
puts $file [format "%-24s %10.3f ns" "setup total negative" [sta::time_sta_ui $total_setup]]
puts $file [format "%-24s %10.3f ns" "hold worst slack" [sta::time_sta_ui $worst_hold]]
close $file

tee -quiet -append -file $report {report_checks -path_delay max -group_path_count 5 -format end}
tee -quiet -append -file $report {report_checks -path_delay max -fields {slew capacitance fanout} -digits 3}
tee -quiet -append -file $report {report_checks -path_delay min -format end -group_path_count 5}
tee -quiet -append -file $report {report_check_types -max_slew -max_capacitance -max_fanout -violators}

puts [format "timing: %s %s setup WNS %.3f ns, TNS %.3f ns, hold WNS %.3f ns" $stage $mode \
    [sta::time_sta_ui $worst_setup] [sta::time_sta_ui $total_setup] [sta::time_sta_ui $worst_hold]]
