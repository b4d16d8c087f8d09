# ---------------------------------------------------------------------------
# write_netlist.tcl   Verilog netlist of a flow checkpoint
# ---------------------------------------------------------------------------

read_db $::env(CHECK_DB)
set block [ord::get_db_block]

# The shift simulation has no delays, so a flop behind more clock buffers
# than its chain neighbour would take the neighbour's new value: in a
# netlist with the clock tree, three chains lost about half their bits.
# Each clock buffer is taken out and its output net joined to its input
# net, so every register sees the edge of its clock gate or port at once.
set removed 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![string match sg13g2_buf_* [$master getName]]} {
        continue
    }
    set input  [$inst findITerm A]
    set output [$inst findITerm X]
    if {$input eq "NULL" || $output eq "NULL"} {
        continue
    }
    set in_net  [$input getNet]
    set out_net [$output getNet]
    if {$in_net eq "NULL" || $out_net eq "NULL" || [$out_net getSigType] ne "CLOCK" || [llength [$out_net getBTerms]]} {
        continue
    }
    set loads {}
    foreach iterm [$out_net getITerms] {
        if {$iterm ne $output} {
            lappend loads $iterm
        }
    }
    odb::dbInst_destroy $inst
    foreach iterm $loads {
        $iterm connect $in_net
    }
    odb::dbNet_destroy $out_net
    incr removed
}
puts "netlist: $removed clock buffers taken out"

write_verilog $::env(CHECK_NETLIST)
