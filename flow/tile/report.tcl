# ==============================================================================
# report.tcl : timing and clock figures of one tile stage
# ==============================================================================
set out      $::env(TILE_OUT)
set root     $::env(TILE_ROOT)
set platform $::env(TILE_PLATFORM)
set stage    $::env(TILE_STAGE)
set mode     $::env(TILE_MODE)
set corner   $::env(TILE_CORNER)
set reports  $out/reports
set_thread_count $::env(TILE_THREADS)

# ------------------------------------------------------------------------------
# Design, parasitics and constraints
# ------------------------------------------------------------------------------
# One corner a session, because with several loaded the latencies of the
# corners mix.
foreach lib $::env(TILE_LIBS_$corner) {
    read_liberty $lib
}
read_db $out/$::env(TILE_DB)
source $platform/setRC.tcl
set_wire_rc -clock -layer M5

# The port budgets count from the register nearest the mean clock arrival
# when the SDC is read, so parasitics come first, as in sign-off. A load set
# after them is timed wrongly until they are read again, so they are read
# once more after the SDC. Each session writes a file of its own, because
# the four run side by side.
set spef $::env(TILE_OUT)/reports/${stage}_${mode}_$corner.spef
switch $stage {
    cts {
        set source "placement estimate"
        estimate_parasitics -placement
    }
    grt {
        set source "global route estimate"
        estimate_parasitics -placement
    }
    default {
        set source "extracted"
        set rules $platform/rcx_patterns.rules
        extract_parasitics -ext_model_file $rules
        write_spef $spef
        read_spef $spef
    }
}
set ::clock_tree_built 1
read_sdc $root/constraints/ope_tile_$mode.sdc
set_propagated_clock [all_clocks]
switch $stage {
    cts {
        estimate_parasitics -placement
    }
    grt {
        estimate_parasitics -global_routing
    }
    default {
        read_spef $spef
        file delete $spef
    }
}

# ------------------------------------------------------------------------------
# Slack
# ------------------------------------------------------------------------------
set lines [list "$stage, $mode, $corner, $source parasitics (ps)"]
foreach {label value} [list \
    "setup worst slack"  [sta::worst_slack_cmd max] \
    "setup total slack"  [sta::total_negative_slack_cmd max] \
    "hold worst slack"   [sta::worst_slack_cmd min] \
    "hold total slack"   [sta::total_negative_slack_cmd min]] {
    lappend lines [format "%-28s %9.1f" $label [sta::time_sta_ui $value]]
}
set violations {max 0 min 0}
foreach side {max min} {
    foreach path [find_timing_paths -path_delay $side -group_path_count 100000 -slack_max 0] {
        dict incr violations $side
    }
}
lappend lines [format "%-28s %9d" "setup endpoints failing" [dict get $violations max]]
lappend lines [format "%-28s %9d" "hold endpoints failing" [dict get $violations min]]

# ------------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------------
# Register latencies as the port budgets measure them, midway between early
# and late, and the spread of the port registers around their mean.
lassign [::clock_arrival::measure core_clk] name pins means
set latencies {}
dict for {pin corners} $pins {
    dict set latencies [sta::get_full_name $pin] [lindex [dict values $corners] 0]
}
set mean [lindex [dict values $means] 0]
set values [dict values $latencies]
lappend lines [format "%-28s %9.1f" "insertion delay, mean" [sta::time_sta_ui $mean]]
lappend lines [format "%-28s %9.1f" "insertion delay, least" [sta::time_sta_ui [tcl::mathfunc::min {*}$values]]]
lappend lines [format "%-28s %9.1f" "insertion delay, most" [sta::time_sta_ui [tcl::mathfunc::max {*}$values]]]
lappend lines [format "%-28s %9.1f" "register spread" \
    [sta::time_sta_ui [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]]]

set inputs {}
foreach port [all_inputs -no_clocks] {
    if {[get_full_name $port] ne "scan_en"} {
        lappend inputs $port
    }
}
set port_registers {}
foreach path [find_timing_paths -from $inputs -path_delay max -group_path_count 100000] {
    dict set port_registers [get_full_name [get_cells -of_objects [get_property $path endpoint]]]/CLK 1
}
foreach path [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 100000] {
    dict set port_registers [get_full_name [get_cells -of_objects [get_property $path startpoint]]]/CLK 1
}
set worst 0.0
set worst_pin ""
set counted 0
foreach pin [dict keys $port_registers] {
    if {![dict exists $latencies $pin]} continue
    incr counted
    set off [expr {abs([dict get $latencies $pin] - $mean)}]
    if {$off > $worst} {
        set worst $off
        set worst_pin $pin
    }
}
lappend lines [format "%-28s %9d" "port registers" $counted]
lappend lines [format "%-28s %9.1f  %s" "port register off mean" [sta::time_sta_ui $worst] $worst_pin]

foreach pin [get_pins g_bank*u_ram/clk] {
    set arrival [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    if {[dict exists $arrival core_clk]} {
        set time [lindex [dict values [dict get $arrival core_clk]] 0]
        lappend lines [format "%-28s %9.1f  %s" "bank clock latency" [sta::time_sta_ui $time] [get_full_name $pin]]
    } else {
        lappend lines [format "%-28s %9s  %s" "bank clock latency" "none" [get_full_name $pin]]
    }
}

set file [open $reports/${stage}_timing_${mode}_$corner.txt w]
foreach line $lines {
    puts "report: $line"
    puts $file $line
}
close $file

report_clock_skew -digits 1 > $reports/${stage}_skew_${mode}_$corner.txt
report_checks -path_delay max -format full_clock_expanded -fields {fanout capacitance slew} \
    -digits 1 > $reports/${stage}_setup_${mode}_$corner.txt
report_checks -path_delay min -format full_clock_expanded -fields {fanout capacitance slew} \
    -digits 1 > $reports/${stage}_hold_${mode}_$corner.txt
