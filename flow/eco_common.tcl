# ---------------------------------------------------------------------------
# eco_common.tcl   Extraction, reports and legalization of the ECO stages
# ---------------------------------------------------------------------------

set eco_dir $flow_dir/eco
file mkdir $eco_dir

proc read_extraction {tag} {
    foreach {name spef} [write_corner_spefs {slow fast} $::eco_dir/$tag] {
        read_spef -corner $name $spef
    }
}

# Slew, capacitance and fanout over their limits, counted from the report
proc count_electrical {stage} {
    tee -variable text {report_check_types -max_slew -max_capacitance -max_fanout -violators}
    set count [regexp -all {\(VIOLATED\)} $text]
    puts "eco: $stage $count slew, capacitance and fanout violations"
    return $count
}

# Only new and resized cells move in legalization: the others are locked
# around it and get their own status back after
proc legalize_changed {before} {
    set locked {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {[dict exists $before $name] && [$inst getPlacementStatus] eq "PLACED" &&
            [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose
}
