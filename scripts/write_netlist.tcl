# ---------------------------------------------------------------------------
# write_netlist.tcl   Verilog netlist of a flow checkpoint
# ---------------------------------------------------------------------------

read_db $::env(CHECK_DB)
write_verilog $::env(CHECK_NETLIST)
