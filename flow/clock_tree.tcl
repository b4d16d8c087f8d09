# ---------------------------------------------------------------------------
# clock_tree.tcl   Clock tree cells and levels of a database
# ---------------------------------------------------------------------------

# Walks each clock from its port through buffers, inverters and clock
# gates to the clock pins of registers and SRAMs. A level is one cell
# passed. Written to $RESULT as a reStructuredText table.

set db_file $::env(DB)
set result  $::env(RESULT)
set ports   {clk hclk}

read_db $db_file
set block [ord::get_db_block]

# Cells that carry a clock on: master pattern and clock input pin
set carriers {
    sg13g2_buf_*     A
    sg13g2_inv_*     A
    sg13g2_slgcp_*   CLK
    sg13g2_lgcp_*    CLK
    sg13g2_dlygate*  A
}

proc carrier_pin {master} {
    foreach {pattern pin} $::carriers {
        if {[string match $pattern $master]} {
            return $pin
        }
    }
    return ""
}

set heads {Clock Sinks "Fewest levels" "Mean levels" "Most levels" Cells "Delay buffers" "Cells by master"}
set rows  {}

foreach port $ports {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL"} {
        error "clock tree: no port $port"
    }
    set queue [list [list [$bterm getNet] 0]]
    set cells {}
    set depths {}
    set seen {}
    set delays 0
    while {[llength $queue]} {
        set queue [lassign $queue item]
        lassign $item net depth
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set inst   [$iterm getInst]
            set master [[$inst getMaster] getName]
            set pin    [[$iterm getMTerm] getName]
            if {[carrier_pin $master] eq $pin} {
                if {[dict exists $seen [$inst getName]]} {
                    continue
                }
                dict set seen [$inst getName] 1
                dict incr cells $master
                if {[string match delaybuf_* [$inst getName]]} {
                    incr delays
                }
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend queue [list [$output getNet] [expr {$depth + 1}]]
                    }
                }
            } elseif {[[$iterm getMTerm] getSigType] eq "CLOCK" || [[$inst getMaster] isBlock]} {
                lappend depths $depth
            }
        }
    }
    if {![llength $depths]} {
        error "clock tree: $port reaches no clock pin"
    }
    set count 0
    set names {}
    foreach master [lsort [dict keys $cells]] {
        incr count [dict get $cells $master]
        lappend names "[string map {sg13g2_ {}} $master] [dict get $cells $master]"
    }
    set mean [expr {double([tcl::mathop::+ {*}$depths]) / [llength $depths]}]
    lappend rows [list $port [llength $depths] [tcl::mathfunc::min {*}$depths] [format %.1f $mean] \
        [tcl::mathfunc::max {*}$depths] $count $delays [join $names ", "]]
    puts "clocks: $port reaches [llength $depths] clock pins through $count cells, [tcl::mathfunc::min {*}$depths] to [tcl::mathfunc::max {*}$depths] levels"
}

# Table
set widths [lmap head $heads {string length $head}]
foreach row $rows {
    set widths [lmap width $widths cell $row {expr {max($width, [string length $cell])}}]
}
set rule [join [lmap width $widths {string repeat = $width}] "  "]
set lines [list "Clock tree of [file tail $db_file]: cells passed from the port to each clock pin." "" $rule]
lappend lines [string trimright [join [lmap width $widths head $heads {format %-*s $width $head}] "  "]]
lappend lines $rule
foreach row $rows {
    lappend lines [string trimright [join [lmap width $widths cell $row {format %-*s $width $cell}] "  "]]
}
lappend lines $rule

set file [open $result w]
puts $file [join $lines \n]
close $file
