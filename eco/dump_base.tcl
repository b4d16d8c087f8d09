# ---------------------------------------------------------------------------
# dump_base.tcl   Text dump of the routed 1.0 database
# ---------------------------------------------------------------------------

source [file join [file dirname [info script]] dump_netlist.tcl]
read_db $::env(ECO_DUMP_DB)
dump_netlist $::env(ECO_DUMP_OUT)
