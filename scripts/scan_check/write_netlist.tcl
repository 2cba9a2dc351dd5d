# ==============================================================================
# write_netlist.tcl : netlist of a placed database for simulation
# ==============================================================================
read_db $::env(SCAN_ODB)
write_verilog $::env(SCAN_NETLIST)
