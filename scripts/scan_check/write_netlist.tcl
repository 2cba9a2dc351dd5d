# ==============================================================================
# write_netlist.tcl : netlist of a placed or final database for simulation
# ==============================================================================
# Filler cells have no function and no Liberty view, so they are left out.
read_db $::env(SCAN_ODB)
set fillers {}
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER"} {
        dict set fillers [$master getName] 1
    }
}
if {[dict size $fillers]} {
    write_verilog -remove_cells [dict keys $fillers] $::env(SCAN_NETLIST)
} else {
    write_verilog $::env(SCAN_NETLIST)
}
