# ---------------------------------------------------------------------------
# views_scan_liberty.tcl   Timing model of one corner with scan arcs
# ---------------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]

set view  $::env(VIEW)
set views $flow_dir/views
set spef  $views/$design.$view.spef
set model $views/$design.$view.func_shift.lib

proc read_text {path} {
    set file [open $path]
    set text [read $file]
    close $file
    return $text
}

# ---------------------------------------------------------------------------
# Routed block and its parasitics
# ---------------------------------------------------------------------------

# The corner's own SPEF from the views, so that this model and the func
# model of the same corner rest on one extraction
if {![file readable $spef]} {
    error "views: $spef is missing"
}
lassign [corner_views $view] cell_corner sram_corner
open_checkpoint final [list $view]
read_spef $spef

# ---------------------------------------------------------------------------
# Constraints with the scan controls free
# ---------------------------------------------------------------------------

# One corner per session: with several loaded, the fast model would take the
# slow corner's clock to output
set ::timing_views     1
set ::clock_tree_built 1
read_constraints constraints/$design.func.sdc

# Both modes hold scan_en and scan_mode constant, which leaves them without
# arcs. The case analysis is lifted, so the model holds the paths of both
# modes. A model's arcs do not depend on the clock periods, so func.sdc
# serves for the shift mode too.
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports scan_mode]
report_corner_slacks "views $view scan controls free"

# ---------------------------------------------------------------------------
# Liberty model
# ---------------------------------------------------------------------------

write_timing_model -library_name ${design}_$cell_corner -cell_name $design $model.raw
set text [read_text $model.raw]
file delete $model.raw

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

set file [open $model.part w]
puts -nonewline $file $text
close $file
file rename -force $model.part $model
puts [format "views: %s in %s, scan_en and scan_mode free, area %.1f um2" [file tail $model] $views $area]
