# ---------------------------------------------------------------------------
# bank_activity.tcl   Clock tree, flop inputs and netlist from a database
# ---------------------------------------------------------------------------

set run_dir  $::env(POWER_RUN)
set work_dir $::env(POWER_WORK)

foreach library [list \
        $::env(POWER_CELL_LIB) \
        $run_dir/power/macro0.lib \
        $run_dir/power/macro1.lib \
        $run_dir/power/macro2.lib] {
    read_liberty $library
}
read_db $run_dir/layout/final.odb

set block [ord::get_db_block]

proc plain {name} {
    string map {\\ {}} $name
}

# Output pin that drives a net, as {instance pin}, or {port name}
proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [list [$iterm getInst] [[$iterm getMTerm] getName]]
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            return [list port [$bterm getName]]
        }
    }
    return {}
}

# ---------------------------------------------------------------------------
# Netlist
# ---------------------------------------------------------------------------

set netlist [open $work_dir/netlist.tsv w]
puts $netlist "instance\tcell\tpin\tdirection\tnet"
foreach inst [$block getInsts] {
    set cell [[$inst getMaster] getName]
    if {[string match sg13g2_fill* $cell] || [string match sg13g2_decap* $cell]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        puts $netlist [join [list [plain [$inst getName]] $cell [[$iterm getMTerm] getName] \
                                 [$iterm getIoType] [plain [$net getName]]] \t]
    }
}
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
        continue
    }
    puts $netlist [join [list [plain [$bterm getName]] port [plain [$bterm getName]] \
                             [$bterm getIoType] [plain [$net getName]]] \t]
}
close $netlist

# ---------------------------------------------------------------------------
# Clock tree
# ---------------------------------------------------------------------------

# A clock cell passes the clock from its input pin to its output. The chain
# of a net lists the clock cells from the net's driver up to the clock port.
set clock_input {
    sg13g2_buf_*   A
    sg13g2_inv_*   A
    sg13g2_slgcp_1 CLK
}

proc clock_chain {net} {
    global clock_input chain_of
    if {[info exists chain_of($net)]} {
        return $chain_of($net)
    }
    set driver [net_driver $net]
    if {$driver eq {}} {
        set chain_of($net) [list undriven:[plain [$net getName]]]
        return $chain_of($net)
    }
    lassign $driver inst pin
    if {$inst eq "port"} {
        set chain_of($net) [list port:$pin]
        return $chain_of($net)
    }
    set cell [[$inst getMaster] getName]
    set input {}
    dict for {pattern name} $clock_input {
        if {[string match $pattern $cell]} {
            set input $name
        }
    }
    if {$input eq {}} {
        set chain_of($net) [list logic:[plain [$inst getName]]]
        return $chain_of($net)
    }
    set upstream [[$inst findITerm $input] getNet]
    set chain_of($net) [concat [list [plain [$inst getName]]] [clock_chain $upstream]]
    return $chain_of($net)
}

set sink_pins {
    sg13g2_sdfrbp* {CLK}
    sg13g2_dfrbp*  {CLK}
    sg13g2_dlh*    {GATE}
    sg13g2_dll*    {GATE_N}
    sg13g2_slgcp_1 {CLK}
    RM_IHPSG13_2P* {A_CLK B_CLK}
    RM_IHPSG13_1P* {A_CLK}
}

set tree [open $work_dir/clock_tree.tsv w]
puts $tree "instance\tcell\tpin\tchain"
foreach inst [$block getInsts] {
    set cell [[$inst getMaster] getName]
    dict for {pattern pins} $sink_pins {
        if {![string match $pattern $cell]} {
            continue
        }
        foreach pin $pins {
            set net [[$inst findITerm $pin] getNet]
            if {$net eq "NULL"} {
                set chain [list unconnected]
            } else {
                set chain [clock_chain $net]
            }
            puts $tree [join [list [plain [$inst getName]] $cell $pin [join $chain " "]] \t]
        }
    }
}
close $tree

# ---------------------------------------------------------------------------
# Flop data inputs
# ---------------------------------------------------------------------------

# One line a flop: its D and Q nets and the D driver with its input nets
set inputs [open $work_dir/flop_inputs.tsv w]
puts $inputs "instance\tcell\td_net\tq_net\tdriver\tdriver_cell\tdriver_pins"
foreach inst [$block getInsts] {
    set cell [[$inst getMaster] getName]
    if {![string match sg13g2_sdfrbp* $cell] && ![string match sg13g2_dfrbp* $cell]} {
        continue
    }
    set d_net [[$inst findITerm D] getNet]
    set q_net [[$inst findITerm Q] getNet]
    set q_name [expr {$q_net eq "NULL" ? "-" : [plain [$q_net getName]]}]
    set driver_name  -
    set driver_cell  -
    set driver_pins  {}
    set driver [net_driver $d_net]
    if {[lindex $driver 0] eq "port"} {
        set driver_name port:[lindex $driver 1]
    } elseif {$driver ne {}} {
        set driver_inst [lindex $driver 0]
        set driver_name [plain [$driver_inst getName]]
        set driver_cell [[$driver_inst getMaster] getName]
        foreach iterm [$driver_inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || ![$iterm isInputSignal]} {
                continue
            }
            lappend driver_pins [[$iterm getMTerm] getName]=[plain [$net getName]]
        }
    }
    puts $inputs [join [list [plain [$inst getName]] $cell [plain [$d_net getName]] $q_name \
                             $driver_name $driver_cell [join $driver_pins " "]] \t]
}
close $inputs

puts "bank_activity: written [file join $work_dir netlist.tsv], clock_tree.tsv, flop_inputs.tsv"
