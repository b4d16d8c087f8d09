# ---------------------------------------------------------------------------
# detail_place.tcl   Legalization and placement checks
# ---------------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]
open_checkpoint global_place
read_constraints constraints/$design.flow.sdc
set_wire_parasitics

detailed_placement
optimize_mirroring
check_placement -verbose

global_connect
check_supplies
foreach net {VDD VSS} {
    check_power_grid -net $net
}
check_macros

save_checkpoint detail_place
