# ---------------------------------------------------------------------------
# setup.tcl   Session set-up shared by the OpenROAD stages
# ---------------------------------------------------------------------------

set flow_scripts [file dirname [info script]]
source $flow_scripts/settings.tcl
source $flow_scripts/checks.tcl

set_thread_count $::env(THREADS)

# Slow corner only unless corners are named: placement repairs setup, and
# hold waits for the tree
proc read_libraries {{names {}}} {
    if {![llength $names]} {
        read_liberty $::cell_lib
        foreach master $::sram_masters {
            read_liberty $::kit/sg13g2_sram/lib/${master}_$::corner.lib
        }
        return
    }
    define_corners {*}$names
    foreach name $names {
        lassign [corner_views $name] cell_corner sram_corner
        read_liberty -corner $name $::cell_lib_dir/sg13g2_stdcell_$cell_corner.lib
        foreach master $::sram_masters {
            read_liberty -corner $name $::kit/sg13g2_sram/lib/${master}_$sram_corner.lib
        }
    }
}

proc corner_views {name} {
    foreach {corner cell_corner sram_corner} $::corners {
        if {$corner eq $name} {
            return [list $cell_corner $sram_corner]
        }
    }
    error "corners: $name is not one of [lmap {corner cell_corner sram_corner} $::corners {set corner}]"
}

proc open_checkpoint {name {corner_names {}}} {
    read_db $::flow_dir/$name.odb
    read_libraries $corner_names
}

proc save_checkpoint {name} {
    write_db $::flow_dir/$name.odb.part
    file rename -force $::flow_dir/$name.odb.part $::flow_dir/$name.odb
}

# Wire parasitics before routing follow the platform's correlation of the
# kit's layers with extraction
proc set_wire_parasitics {} {
    set rc $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
    if {![file readable $rc]} {
        error "parasitics: $rc is missing"
    }
    source $rc
}

# Worst and total negative slack of setup and hold at each loaded corner,
# printed for the log and returned as {corner {setup total hold total}}
proc report_corner_slacks {stage} {
    set slacks {}
    foreach name [sta::scenes] {
        set scene  [sta::find_scene $name]
        set values {}
        foreach side {max min} {
            lappend values [sta::time_sta_ui [sta::worst_slack_scene $scene $side]]
            lappend values [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]
        }
        dict set slacks $name $values
        puts [format "timing: %s %s setup WNS %.3f ns, TNS %.3f ns, hold WNS %.3f ns, TNS %.3f ns" \
            $stage $name {*}$values]
    }
    return $slacks
}
