# ============================================================================
# write_netlist.tcl  Netlist and DEF of a placed database
# ============================================================================

read_db $::env(NETLIST_DB)
write_verilog $::env(NETLIST_FILE)
