# ---------------------------------------------------------------------------
# extraction.tcl   Parasitics of the routed block at each corner
# ---------------------------------------------------------------------------

# Extraction of the routed block. The database holds the cut resistances
# that the placement estimates set, so extraction first takes back the
# technology LEF's own values. The kit's rules are nominal: one extraction
# is written once for each corner named, with its capacitance scaled by
# that corner's spread. Returns {corner file}.
proc write_corner_spefs {corner_names prefix} {
    set file [open $::tech_lef]
    set text [read $file]
    close $file
    set restored 0
    foreach {match name} [regexp -all -inline {LAYER\s+(\w+)\s*\n\s*TYPE\s+CUT\s*;} $text] {
        if {[regexp "LAYER\\s+$name\\s*\\n(.*?)END\\s+$name\\M" $text -> body] &&
            [regexp -line {^\s*RESISTANCE\s+([0-9.eE+-]+)\s*;} $body -> ohms]} {
            [[ord::get_db_tech] findLayer $name] setResistance $ohms
            incr restored
        }
    }
    if {$restored == 0} {
        error "extraction: no cut resistance found in $::tech_lef"
    }

    define_process_corner -ext_model_index 0 nominal
    extract_parasitics -ext_model_file $::extraction_rules
    write_spef $prefix.nominal.spef.part
    set file [open $prefix.nominal.spef.part]
    set nominal [read $file]
    close $file
    file delete $prefix.nominal.spef.part

    set files {}
    foreach name $corner_names {
        set scale [dict get $::capacitance_scale $name]
        set text $nominal
        if {![regsub {\*C_UNIT 1 PF} $text "*C_UNIT $scale PF" text]} {
            error "extraction: the SPEF has no C_UNIT of 1 PF to scale"
        }
        set spef $prefix.$name.spef
        set file [open $spef w]
        puts -nonewline $file $text
        close $file
        dict set files $name $spef
    }
    return $files
}
