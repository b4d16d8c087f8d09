# ---------------------------------------------------------------------------
# setup.tcl   Session set-up shared by the OpenROAD stages
# ---------------------------------------------------------------------------

set flow_scripts [file dirname [info script]]
source $flow_scripts/settings.tcl
source $flow_scripts/checks.tcl

set_thread_count $::env(THREADS)

# Slow corner only: placement repairs setup, and hold waits for the tree
proc read_libraries {} {
    read_liberty $::cell_lib
    foreach master $::sram_masters {
        read_liberty $::kit/sg13g2_sram/lib/${master}_$::corner.lib
    }
}

proc open_checkpoint {name} {
    read_db $::flow_dir/$name.odb
    read_libraries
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
