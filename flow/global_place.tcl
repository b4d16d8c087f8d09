# ---------------------------------------------------------------------------
# global_place.tcl   Timing-driven global placement, scan chains, repair
# ---------------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]
open_checkpoint pdn
read_constraints constraints/$design.flow.sdc
set_wire_parasitics
set_routing_layers -signal $signal_layers -clock $clock_layers

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ---------------------------------------------------------------------------
# Global placement
# ---------------------------------------------------------------------------

# The bands are meant to fill to about 40%; the target rises only if the
# cells already need more of the rows than that
set row_area  0.0
foreach row [$block getRows] {
    set box [$row getBBox]
    set row_area [expr {$row_area + [$box dx] * double([$box dy]) / ($dbu * $dbu)}]
}
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
        set cell_area [expr {$cell_area + [$master getWidth] * double([$master getHeight]) / ($dbu * $dbu)}]
    }
}
set row_fill [expr {$cell_area / $row_area}]
set density  [expr {max($band_density, $row_fill + $density_margin)}]
puts "place: cells fill [format %.1f [expr {100 * $row_fill}]]% of the rows, target density [format %.2f $density]"

global_placement -timing_driven -routability_driven -density $density

# ---------------------------------------------------------------------------
# Scan chains and repair
# ---------------------------------------------------------------------------

source $flow_scripts/scan_stitch.tcl

# Every port that switches meets a buffer of its own next to its pin, so
# that its load and drive are the block's and not those of the logic
# behind it; the clocks get theirs from the tree. An input that nothing
# reads (htrans[0], allowed in the sign-off configuration) keeps no buffer.
set port_buffer_cell sg13g2_buf_2
buffer_ports -inputs -outputs -buffer_cell $port_buffer_cell
set dangling 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $port_buffer_cell} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isOutputSignal] && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $net
            incr dangling
            break
        }
    }
}
puts "place: port buffers inserted, $dangling left out on unread inputs"

# Margins leave room for the wire that routing adds
estimate_parasitics -placement
repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup -skip_last_gasp

global_connect
check_supplies
check_constraints

puts [format "place: setup WNS %.3f ns, TNS %.3f ns before legalization" \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]

save_checkpoint global_place
