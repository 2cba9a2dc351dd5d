# ==============================================================================
# flat_timing.tcl : flat timing of the cluster and its tiles
# ==============================================================================
# One mode and one corner per session, because with several corners loaded
# the clock latencies of the corners mix.
set started [clock seconds]

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

set root     [setting FLAT_ROOT [pwd]]
set mode     [setting FLAT_MODE func]
set corner   [setting FLAT_CORNER SS]
set platform [setting FLAT_PLATFORM /opt/orfs/flow/platforms/asap7]
set paths    [setting FLAT_PATHS 20]

set tile_netlist    [setting FLAT_TILE_NETLIST    $root/build/ope_tile/final.v]
set cluster_netlist [setting FLAT_CLUSTER_NETLIST $root/build/ope_cluster/final.v]
set tile_spef       [setting FLAT_TILE_SPEF       $root/build/ope_tile/views/ope_tile_$corner.spef]
set cluster_spef    [setting FLAT_CLUSTER_SPEF    $root/build/flat/ope_cluster_$corner.spef]
set sdc             [setting FLAT_SDC             $root/constraints/ope_cluster_$mode.sdc]
set session         [setting FLAT_OUT             $root/build/flat]/${mode}_$corner

set lib_dir $platform/lib/NLDM
set libs [setting FLAT_LIBS_$corner ""]
if {$libs eq ""} {
    foreach vt {LVT RVT SLVT} {
        lappend libs {*}[lsort [glob -nocomplain $lib_dir/asap7sc7p5t_*_${vt}_${corner}_nldm_2\[0-2\]*.lib*]]
    }
    lappend libs $lib_dir/fakeram_256x64.lib
}

# ------------------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------------------
file mkdir $session
foreach old [glob -nocomplain $session/*.txt $session/*.rpt] {
    file delete $old
}
set missing {}
foreach input [list $tile_netlist $cluster_netlist $tile_spef $cluster_spef $sdc {*}$libs] {
    if {![file exists $input]} {
        lappend missing $input
    }
}
if {[llength $missing]} {
    foreach input $missing {
        puts "flat: missing input $input"
    }
    exit 1
}

set summary {}
proc record {key value {detail ""}} {
    lappend ::summary [format "%-34s %12s  %s" $key $value $detail]
    puts [format "flat: %-34s %12s  %s" $key $value $detail]
}
record mode   $mode
record corner $corner

# ------------------------------------------------------------------------------
# Libraries and netlists
# ------------------------------------------------------------------------------
# The kit's combinational libraries give every output pin an empty timing
# group (message 1212), and fill and tap cells have no Liberty (198), so both
# are silenced and unmapped cells are counted after the link instead.
suppress_msg 1212 198
foreach lib $libs {
    read_liberty $lib
}
read_verilog $tile_netlist
read_verilog $cluster_netlist
link_design ope_cluster

set tiles {}
foreach tile [get_cells * -filter "ref_name == ope_tile"] {
    lappend tiles [get_full_name $tile]
}
set tiles [lsort $tiles]
if {![llength $tiles]} {
    puts "flat: no instance of ope_tile in ope_cluster"
    exit 1
}
record tiles [llength $tiles] [join $tiles " "]

set unmapped {}
foreach scope [concat {""} $tiles] {
    set pattern [expr {$scope eq "" ? "*" : "$scope/*"}]
    foreach cell [get_cells $pattern -filter "is_hierarchical == false"] {
        if {[get_property $cell liberty_cell] eq "NULL"} {
            set master [get_property $cell ref_name]
            if {![string match FILLER* $master] && ![string match TAPCELL* $master]} {
                dict incr unmapped $master
            }
        }
    }
}
record unmapped_cells [tcl::mathop::+ 0 {*}[dict values $unmapped]] [dict keys $unmapped]
if {[dict size $unmapped]} {
    puts "flat: cells without a Liberty view, so paths through them are untimed"
    exit 1
}

# ------------------------------------------------------------------------------
# Constraints and parasitics
# ------------------------------------------------------------------------------
# The cluster's sign-off times each tile as a macro from its views, so the
# port budgets of its SDC count from the mean clock arrival over the top's
# own registers. This session sees the tiles' registers as well, and their
# mean chose a register 15.8 ps earlier at FF on cluster-r14. The SDC is
# therefore read from a copy that, right after the sign-off command's
# budget procedures, leaves the registers inside the tile instances out of
# that mean, so that each budget counts from the same register as in the
# cluster's sign-off. The copy fails if the SDC has no such line.
proc reference_sdc {sdc} {
    set channel [open $sdc]
    set lines [split [read $channel] "\n"]
    close $channel
    set copy {}
    set found 0
    foreach line $lines {
        lappend copy $line
        if {[regexp {^\s*source\s+\S*/signoff/sdc\.tcl\s*$} $line]} {
            lappend copy "source [file join [file dirname [info script]] reference.tcl]"
            incr found
        }
    }
    if {$found != 1} {
        puts "flat: $sdc sources the sign-off budget procedures $found times, not once"
        exit 1
    }
    set file $::session/[file rootname [file tail $sdc]]_flat.sdc
    set channel [open $file w]
    puts $channel [join $copy "\n"]
    close $channel
    return $file
}
set ::flat_tiles $tiles

# The parasitics are read before the SDC, because the port budgets count
# from the register nearest the mean clock arrival at the moment the SDC is
# read; on a tree without wires that register was picked 6 ps early at FF
# (cluster-r14). They are read again after it, because a load set after the
# parasitics is timed wrongly until they are read again.
proc read_parasitics {} {
    read_spef $::cluster_spef
    foreach tile $::tiles {
        read_spef -path $tile $::tile_spef
    }
}
read_parasitics
set ::clock_tree_built 1
read_sdc [reference_sdc $sdc]
set_propagated_clock [all_clocks]
foreach {name pin} [array get ::clock_arrival::chosen] {
    record reference_[lindex [split $name ,] 0] [lindex [split $name ,] 1]
}
read_parasitics

foreach {level spef} [list cluster $cluster_spef tile $tile_spef] {
    set source [expr {[file exists $spef.estimate] ? "estimated" : "extracted"}]
    record ${level}_parasitics $source $spef
}

# Drivers without a load (dummy clock loads, unused inputs) carry no
# parasitics and are not counted.
report_parasitic_annotation -report_unannotated > $session/unannotated.txt
set loaded {}
set channel [open $session/unannotated.txt]
foreach line [split [read $channel] "\n"] {
    set name [string trim $line]
    if {$name eq "" || [string match "Found *" $name]} continue
    set pin [get_pins -quiet $name]
    if {$pin ne ""} {
        set nets [get_nets -quiet -of_objects $pin]
    } elseif {[get_ports -quiet $name] ne ""} {
        set nets [get_nets -quiet $name]
    } else {
        continue
    }
    set loads 0
    foreach net $nets {
        foreach other [get_pins -quiet -of_objects $net] {
            if {[get_property $other direction] eq "input"} {
                incr loads
            }
        }
    }
    if {$loads} {
        lappend loaded $name
    }
}
close $channel
record unannotated_loaded_drivers [llength $loaded] [lrange $loaded 0 4]

# ------------------------------------------------------------------------------
# Slack
# ------------------------------------------------------------------------------
proc ps {seconds} {
    return [format %.1f [sta::time_sta_ui $seconds]]
}

record period_core_clk [format %.1f [get_property [get_clocks core_clk] period]]
foreach {side check} {max setup min hold} {
    record ${check}_wns      [ps [sta::worst_slack_cmd $side]]
    record ${check}_tns      [ps [sta::total_negative_slack_cmd $side]]
    record ${check}_failing  [sta::endpoint_violation_count $side]
}

# ------------------------------------------------------------------------------
# Paths across and inside the tiles
# ------------------------------------------------------------------------------
proc worst_path {key side args} {
    set found [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack {*}$args]
    if {![llength $found]} {
        record $key none
        return
    }
    set path [lindex $found 0]
    record $key [format %.1f [get_property $path slack]] \
        "[get_full_name [get_property $path startpoint]] -> [get_full_name [get_property $path endpoint]]"
}

proc heading {file text} {
    set channel [open $file a]
    puts $channel "\n==== $text ====\n"
    close $channel
}

set report_fields {-format full_clock_expanded -fields {slew capacitance fanout} -digits 1}
set all_registers [all_registers -cells]
set boundary {}
foreach tile $tiles {
    set ports [get_pins $tile/* -filter "name != core_clk"]
    lappend boundary {*}$ports

    set registers {}
    foreach cell $all_registers {
        if {[string match $tile/* [get_full_name $cell]]} {
            lappend registers $cell
        }
    }
    lappend registers {*}[get_cells -quiet $tile/* -filter "ref_name =~ fakeram*"]

    foreach {side check} {max setup min hold} {
        worst_path crossing_${check}_$tile $side -through $ports
        worst_path inside_${check}_$tile $side -from $registers -to $registers

        heading $session/${check}_crossing.rpt "$tile, worst $check path across its ports"
        report_checks -path_delay $side -through $ports {*}$report_fields \
            >> $session/${check}_crossing.rpt
        heading $session/${check}_inside.rpt "$tile, worst $check path inside"
        report_checks -path_delay $side -from $registers -to $registers {*}$report_fields \
            >> $session/${check}_inside.rpt
    }
}

# The worst paths across any tile boundary, one per endpoint
foreach {side check} {max setup min hold} {
    set lines [list [format "%10s  %-60s %s" "slack (ps)" startpoint endpoint]]
    foreach path [find_timing_paths -path_delay $side -through $boundary \
                      -group_path_count $paths -endpoint_path_count 1 -sort_by_slack] {
        lappend lines [format "%10.1f  %-60s %s" [get_property $path slack] \
            [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    }
    set channel [open $session/${check}_crossing_worst.txt w]
    puts $channel [join $lines "\n"]
    close $channel
    worst_path crossing_${check} $side -through $boundary
}

# ------------------------------------------------------------------------------
# Clock arrival at the tile port registers
# ------------------------------------------------------------------------------
source [file join [file dirname [info script]] port_skew.tcl]

# ------------------------------------------------------------------------------
# Run figures
# ------------------------------------------------------------------------------
set memory 0
set channel [open /proc/self/status]
foreach line [split [read $channel] "\n"] {
    if {[regexp {^VmHWM:\s+(\d+)} $line -> kilobytes]} {
        set memory [expr {$kilobytes / 1024}]
    }
}
close $channel
record run_seconds [expr {[clock seconds] - $started}]
record peak_memory_mb $memory

set channel [open $session/summary.txt w]
puts $channel [join $summary "\n"]
close $channel
puts "flat: wrote $session/summary.txt"
