# ---------------------------------------------------------------------------
# pin_list.tcl   Signal and supply pins of the routed macro
# ---------------------------------------------------------------------------

source [file join [file dirname [info script]] settings.tcl]

set database $flow_dir/final.odb
if {[info exists ::env(PIN_LIST_DB)]} {
    set database $::env(PIN_LIST_DB)
}
set output $flow_dir/reports/pins.txt
if {[info exists ::env(PIN_LIST_OUT)]} {
    set output $::env(PIN_LIST_OUT)
}
read_db $database

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]

# One line a pin shape, in micrometres, sorted by name
set lines {}
foreach term [$block getBTerms] {
    foreach pin [$term getBPins] {
        foreach box [$pin getBoxes] {
            lappend lines [format "%-20s %-6s %-10s %10.3f %10.3f %10.3f %10.3f" \
                [$term getName] [string tolower [$term getIoType]] [[$box getTechLayer] getName] \
                [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
                [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
        }
    }
}
if {![llength $lines]} {
    error "pins: $database has no pin"
}

set file [open $output.part w]
puts $file "# Pins of harlech_pcp, written by flow/pin_list.tcl from the routed database"
puts $file [format "# die %.3f %.3f %.3f %.3f" [expr {[$die xMin] / double($dbu)}] [expr {[$die yMin] / double($dbu)}] \
    [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]]
puts $file [format "# %-18s %-6s %-10s %10s %10s %10s %10s" name dir layer x0 y0 x1 y1]
foreach line [lsort $lines] {
    puts $file $line
}
close $file
file rename -force $output.part $output
puts "pins: [llength $lines] pin shapes of [llength [$block getBTerms]] ports in $output"
