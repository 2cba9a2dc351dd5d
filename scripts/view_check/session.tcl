# ==============================================================================
# session.tcl : port slack of one level, on its views or flat
# ==============================================================================
# One mode and one corner per session. CHECK_LEVEL tile times the cluster on
# the tile's views or flat and writes the slack at every tile pin. CHECK_LEVEL
# cluster times the cluster's own views through a wrapper, or the cluster
# flat with its tiles, and writes the slack at every cluster port. At the
# cluster's ports both count the budgets from the clock edge at the port, as
# a parent would, not from a register inside.
proc setting {name {default ""}} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    if {$default eq ""} {
        puts "check: $name is not set"
        exit 1
    }
    return $default
}

set root     [setting CHECK_ROOT [pwd]]
set level    [setting CHECK_LEVEL]
set source   [setting CHECK_SOURCE]
set mode     [setting CHECK_MODE]
set corner   [setting CHECK_CORNER]
set out      [setting CHECK_OUT]
set platform [setting CHECK_PLATFORM /opt/orfs/flow/platforms/asap7]
set sdc      [setting CHECK_SDC $root/constraints/ope_cluster_$mode.sdc]

set lib_dir $platform/lib/NLDM
set libs {}
foreach vt {LVT RVT SLVT} {
    lappend libs {*}[lsort [glob -nocomplain $lib_dir/asap7sc7p5t_*_${vt}_${corner}_nldm_2\[0-2\]*.lib*]]
}
lappend libs $lib_dir/fakeram_256x64.lib

set inputs [list $sdc]
switch $level,$source {
    tile,view {
        set tile_lib        [setting CHECK_TILE_LIB]
        set cluster_netlist [setting CHECK_CLUSTER_NETLIST]
        set cluster_spef    [setting CHECK_CLUSTER_SPEF]
        lappend libs $tile_lib
        lappend inputs $cluster_netlist $cluster_spef
    }
    tile,flat - cluster,flat {
        set tile_netlist    [setting CHECK_TILE_NETLIST]
        set tile_spef       [setting CHECK_TILE_SPEF]
        set cluster_netlist [setting CHECK_CLUSTER_NETLIST]
        set cluster_spef    [setting CHECK_CLUSTER_SPEF]
        lappend inputs $tile_netlist $tile_spef $cluster_netlist $cluster_spef
    }
    cluster,view {
        set cluster_lib     [setting CHECK_CLUSTER_LIB]
        set cluster_netlist [setting CHECK_CLUSTER_NETLIST]
        lappend libs $cluster_lib
        lappend inputs $cluster_netlist
    }
    default {
        puts "check: no session for level $level and source $source"
        exit 1
    }
}

# ------------------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------------------
file mkdir $out
set missing 0
foreach input [concat $libs $inputs] {
    if {![file exists $input]} {
        puts "check: missing input $input"
        set missing 1
    }
}
if {$missing} {
    exit 1
}

suppress_msg 1212 198
foreach lib $libs {
    read_liberty $lib
}

if {$level eq "cluster" && $source eq "view"} {
    # A wrapper with the cluster's ports, each joined to the view's pin
    source [file join [file dirname [info script]] wrapper.tcl]
    set wrapper $out/ope_cluster_wrapper_${mode}_$corner.v
    write_wrapper $cluster_netlist ope_cluster ope_cluster_wrapper $wrapper
    read_verilog $wrapper
    link_design ope_cluster_wrapper
} elseif {$source eq "view"} {
    read_verilog $cluster_netlist
    link_design ope_cluster
} else {
    read_verilog $tile_netlist
    read_verilog $cluster_netlist
    link_design ope_cluster
}

set tiles {}
foreach tile [get_cells -quiet * -filter "ref_name == ope_tile"] {
    lappend tiles [get_full_name $tile]
}
set tiles [lsort $tiles]

proc read_parasitics {} {
    if {$::level eq "cluster" && $::source eq "view"} {
        return
    }
    read_spef $::cluster_spef
    if {$::source eq "flat"} {
        foreach tile $::tiles {
            read_spef -path $tile $::tile_spef
        }
    }
}

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------
# The tile check reads the cluster's SDC as its sign-off does. Flat, the
# budgets count from the register that the sign-off picks among the top's
# own registers (reference.tcl of flat timing). The cluster check reads a
# copy in which every budget counts from the clock edge at the port.
source $root/flow/common/sdc_copy.tcl
read_parasitics
set ::clock_tree_built 1
if {$level eq "cluster"} {
    set sdc [sdc_copy $sdc $root/flow/common/at_port.tcl $out/at_port_$mode.sdc]
} elseif {$source eq "flat"} {
    set ::flat_tiles $tiles
    set sdc [sdc_copy $sdc $root/scripts/flat_timing/reference.tcl $out/reference_$mode.sdc]
}
read_sdc $sdc
set_propagated_clock [all_clocks]
read_parasitics

# ------------------------------------------------------------------------------
# Port slack
# ------------------------------------------------------------------------------
source [file join [file dirname [info script]] port_slack.tcl]
if {$level eq "tile"} {
    if {![llength $tiles]} {
        puts "check: no instance of ope_tile in ope_cluster"
        exit 1
    }
    set empty [port_slack::write_instances $out/ports.tsv $tiles {core_clk VDD VSS} [expr {$source eq "flat"}]]
} else {
    set empty [port_slack::write_ports $out/ports.tsv {core_clk axi_clk}]
}
puts "check: $level $source $mode $corner wrote $out/ports.tsv, $empty ports without a leaf pin"
