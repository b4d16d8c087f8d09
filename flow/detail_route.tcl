# ---------------------------------------------------------------------------
# detail_route.tcl   Fill, detailed routing and antenna repair
# ---------------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]
source $flow_scripts/routing.tcl
open_checkpoint global_route
set_routing_layers -signal $signal_layers -clock $clock_layers

set drc_report     $flow_dir/reports/detail_route.drc.rpt
set antenna_report $flow_dir/reports/detail_route.antenna.rpt
lassign [route_and_repair $drc_report $antenna_report] markers antenna_nets
report_design_area

# The routed checkpoint is saved even with markers left, so that they can
# be read; the ECO stage starts only from a clean one
save_checkpoint detail_route
if {$markers > 0 || $antenna_nets > 0} {
    error "route: $markers DRC markers and $antenna_nets antenna nets remain, see $drc_report and $antenna_report"
}
