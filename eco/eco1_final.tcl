# ---------------------------------------------------------------------------
# eco1_final.tcl   ECO timing on the sign-off's extraction, and the record
# ---------------------------------------------------------------------------

# The routed ECO database is timed on the sign-off's own extraction of it.
# A setup or hold miss there is repaired once more on new cells alone, and
# only the nets that this touches are routed again. The database is then
# written as final, with the record and the [frozen] table of its
# sign-off.

source [file join [file dirname [info script]] .. flow setup.tcl]
source $flow_scripts/extraction.tcl
source $flow_scripts/routing.tcl
set eco_scripts [file dirname [info script]]
source $eco_scripts/eco_common.tcl

set spef_dir $::env(ECO_SPEF)
set eco_dir  $flow_dir/eco
set report   $flow_dir/reports/eco1_final.txt

open_checkpoint eco1_route {slow fast}
set db    [ord::get_db]
set block [ord::get_db_block]
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells

# The 1.0 cells, from the start database
set start_cells {}
set file [open $::env(ECO_BASE_DUMP)]
# Names hold backslashes, so the lines are not read as Tcl lists
while {[gets $file line] >= 0} {
    if {[regexp {^inst (\S+) (\S+) (\S+) (\S+) } $line -> name master x y]} {
        set dbu [$block getDbUnitsPerMicron]
        dict set start_cells $name [list $master [list [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]]]
    }
}
close $file

set ::clock_tree_built 1
read_constraints constraints/$design.flow.sdc
foreach corner {slow fast} {
    read_spef -corner $corner [signoff_spef $corner]
}
set slacks [report_corner_slacks "eco1 on the sign-off's extraction"]
set paths_report $flow_dir/reports/eco1_final.paths.rpt
report_checks -path_delay max -corner slow -group_path_count 20 -endpoint_path_count 1 -format end -digits 3 > $paths_report
report_checks -path_delay max -corner slow -fields {fanout cap slew} -digits 3 >> $paths_report

# The setup repair answers for the ECO's own endpoints: the new flops, and
# the 1.0 flops that a new cell now drives. The 1.0 paths read as in
# release 1.0 (-0.066 ns on this extraction with the flow's constraints,
# +0.233 ns in the sign-off) and no repair of new cells changes them.
set eco_endpoints {}
foreach inst [$block getInsts] {
    if {![string match *dfrbp* [[$inst getMaster] getName]]} {
        continue
    }
    set new [expr {![dict exists $start_cells [$inst getName]]}]
    set driver [eco_driver [[$inst findITerm D] getNet]]
    if {$new || ($driver ne "NULL" && ![dict exists $start_cells [[$driver getInst] getName]])} {
        lappend eco_endpoints [$inst getName]/D
    }
    if {$new} {
        lappend eco_endpoints [$inst getName]/RESET_B [$inst getName]/SCE
    }
}
set worst_setup 1e9
foreach pin $eco_endpoints {
    set slack [get_property [get_pins $pin] slack_max]
    if {$slack < $worst_setup} {
        set worst_setup $slack
        set worst_endpoint $pin
    }
}
puts [format "eco1: %d ECO endpoints, worst setup slack %.3f ns at %s" [llength $eco_endpoints] $worst_setup $worst_endpoint]
set worst_hold  [expr {min([lindex [dict get $slacks slow] 2], [lindex [dict get $slacks fast] 2])}]
set repaired 0
if {$worst_setup < 0 || $worst_hold < 0} {
    set before [llength [$block getInsts]]
    remove_fillers
    foreach {layer adjustment} $layer_adjustments {
        set_global_routing_layer_adjustment $layer $adjustment
    }
    set guards [guard_supply_stripes]
    global_route -start_incremental
    set_wire_parasitics
    set before [new_cell_states]
    repair_new 0.05 0.05 1
    legalize_new
    touch_changed_cells $before
    lassign [route_touched eco1_final] markers antenna_nets cleared
    if {$markers > 0 || $antenna_nets > 0} {
        save_checkpoint eco1_final_failed
        error "eco: $markers DRC markers and $antenna_nets antenna nets remain after the second repair"
    }
    set repaired 1
    puts "eco1: second repair, [expr {[llength [$block getInsts]] - $before}] cells more"
}

save_checkpoint final
write_def $flow_dir/final.def.part
file rename -force $flow_dir/final.def.part $flow_dir/final.def

# ---------------------------------------------------------------------------
# Record and frozen table
# ---------------------------------------------------------------------------

lassign [compare_cells] added removed resized moved
set new_flops {}
foreach name $added {
    if {[string match *dfrbp* [[[$block findInst $name] getMaster] getName]]} {
        lappend new_flops $name
    }
}

set file [open $report w]
puts $file [format "eco1: sign-off extraction setup WNS %.3f ns slow at the ECO's endpoints (%.3f ns overall), hold WNS %.3f ns, second repair %s" \
    $worst_setup [lindex [dict get $slacks slow] 0] $worst_hold [expr {$repaired ? "done" : "not needed"}]]
puts $file "eco1: cells added [llength $added] ([llength $new_flops] flops), removed [llength $removed],\
    resized [llength $resized], moved [llength $moved]"
close $file

# Names as the sign-off prints them, without the reader's escapes
proc toml_list {names} {
    set items {}
    foreach name [lsort $names] {
        lappend items "    \"[string map {\\ {}} $name]\""
    }
    return [join $items ",\n"]
}
set file [open $flow_dir/reports/frozen.toml w]
puts $file "# Generated by eco/eco1_final.tcl from the ECO database; the sign-off"
puts $file "# compares it with the committed copy"
puts $file ""
puts $file "\[frozen\]"
puts $file "start  = \"build/flow/final.odb\""
puts $file "keep   = \[\"ports\", \"pins\", \"outline\", \"placement\", \"clock_tree\"\]"
puts $file "reason = \"release 1.1 replaces the changed registers' cones of 1.0: the dead cells of\
    the old cones are removed, and the new flops join the clock tree at existing leaves\""
puts $file "except = \[\n[toml_list [concat $removed $new_flops]]\n\]"
close $file
puts "eco1: [llength $removed] removed cells and [llength $new_flops] new flops in the frozen table"
