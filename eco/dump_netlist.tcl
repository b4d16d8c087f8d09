# ---------------------------------------------------------------------------
# dump_netlist.tcl   Connections and places of a database, as text
# ---------------------------------------------------------------------------

# Lines: "port NAME DIRECTION NET", "inst NAME MASTER X Y STATUS", then
# "pin NAME NET" for each connected pin of that instance. Locations are in
# microns. Names are the database's own.

proc dump_netlist {path} {
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set file  [open $path.part w]

    foreach bterm [$block getBTerms] {
        set net [$bterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} {
            continue
        }
        puts $file "port [$bterm getName] [string tolower [$bterm getIoType]] [$net getName]"
    }

    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        lassign [$inst getLocation] x y
        puts $file [format "inst %s %s %.3f %.3f %s" [$inst getName] [$master getName] \
            [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [$inst getPlacementStatus]]
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial]} {
                continue
            }
            puts $file "pin [[$iterm getMTerm] getName] [$net getName]"
        }
    }

    close $file
    file rename -force $path.part $path
}
