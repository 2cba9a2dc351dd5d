# ==============================================================================
# model.tcl : Liberty view of the cluster, timed flat with its tiles
# ==============================================================================
# One corner a session. The cluster's netlist and the tile's netlist in each
# place, with both levels' extracted parasitics, so that the view carries the
# paths inside the tiles as they are, not through the tile's own views.
set root     $::env(MODEL_ROOT)
set platform $::env(MODEL_PLATFORM)
set corner   $::env(MODEL_CORNER)
set work     $::env(MODEL_WORK)
file mkdir $work

suppress_msg 1212 198
set lib_dir $platform/lib/NLDM
foreach vt {LVT RVT SLVT} {
    foreach lib [lsort [glob -nocomplain $lib_dir/asap7sc7p5t_*_${vt}_${corner}_nldm_2\[0-2\]*.lib*]] {
        read_liberty $lib
    }
}
read_liberty $lib_dir/fakeram_256x64.lib
read_verilog $::env(MODEL_TILE_NETLIST)
read_verilog $::env(MODEL_CLUSTER_NETLIST)
link_design ope_cluster

set tiles [lmap tile [get_cells * -filter "ref_name == ope_tile"] {get_full_name $tile}]
if {![llength $tiles]} {
    error "model.tcl: no instance of ope_tile in ope_cluster"
}
proc read_parasitics {} {
    read_spef $::env(MODEL_CLUSTER_SPEF)
    foreach tile $::tiles {
        read_spef -path $tile $::env(MODEL_TILE_SPEF)
    }
}

# The SDC is a copy without set_driving_cell, whose port delays count from
# the clock edge at the port.
source $root/flow/common/sdc_copy.tcl
read_parasitics
set ::clock_tree_built 1
read_sdc [sdc_copy $root/constraints/ope_cluster_func.sdc $root/flow/common/at_port.tcl \
              $work/ope_cluster_func_${corner}_view.sdc {^\s*set_driving_cell}]
set_propagated_clock [all_clocks]
read_parasitics

# Clock transition at the clock pins as the SDC's BUFx4 driving cell gives
# it, measured on the ECO top of cluster-r23
set clock_transitions [dict get {
    SS {core_clk 19.7 axi_clk 23.1}
    TT {core_clk 13.0 axi_clk 15.2}
    FF {core_clk 9.7  axi_clk 11.0}
} $corner]

source $root/flow/common/write_view.tcl
write_view::write ope_cluster $corner $::env(MODEL_LIB) $work $clock_transitions read_parasitics \
    $::env(MODEL_CLUSTER_SPEF) $platform
puts "views: wrote $::env(MODEL_LIB)"
