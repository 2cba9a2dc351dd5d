# ==============================================================================
# route.tcl : global and detailed routing of ope_tile
# ==============================================================================
set out      $::env(TILE_OUT)
set root     $::env(TILE_ROOT)
set platform $::env(TILE_PLATFORM)
set reports  $out/reports
set step     $::env(TILE_ROUTE)
file mkdir $reports
set_thread_count $::env(TILE_THREADS)

# ------------------------------------------------------------------------------
# Design and libraries
# ------------------------------------------------------------------------------
define_corners slow fast
foreach lib $::env(TILE_LIBS_SS) {
    read_liberty -corner slow $lib
}
foreach lib $::env(TILE_LIBS_FF) {
    read_liberty -corner fast $lib
}
read_db $out/[expr {$step eq "global" ? "4_cts.odb" : "5_1_grt.odb"}]
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
# The port budgets count from the register nearest the mean clock arrival
# when the SDC is read, so the clock wires are estimated first.
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $root/constraints/ope_tile_flow.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set tech  [[ord::get_db] getTech]
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4* SDFL*}

# The tile's top layer is M6, and the tree stays on M4 to M6.
set_routing_layers -signal M2-M6 -clock M4-M6
set_global_routing_layer_adjustment M2-M6 0.25

proc slack_line {label} {
    set line [format "%-24s setup %7.1f  tns %9.1f  hold %7.1f  tns %9.1f" $label \
        [sta::time_sta_ui [sta::worst_slack_cmd max]] \
        [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
        [sta::time_sta_ui [sta::worst_slack_cmd min]] \
        [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]
    puts "route: $line"
    return $line
}

proc write_lines {file title lines} {
    set channel [open $file w]
    puts $channel $title
    foreach line $lines {
        puts $channel $line
    }
    close $channel
}

if {$step eq "global"} {

    # --------------------------------------------------------------------------
    # Global route
    # --------------------------------------------------------------------------
    global_route -congestion_report_file $reports/grt_congestion.rpt -verbose
    estimate_parasitics -global_routing
    set lines [list [slack_line "global route"]]

    # The tile has no repair after detailed routing, so this one keeps the
    # margins for what comes later. Against the sign-off extraction of
    # tile-r16, endpoints within 30 ps of hold at this stage lost at most
    # 4.1 ps at FF, and legalization after the repair takes up to 4 ps more,
    # so 15 ps of hold margin leaves about 7 ps. Setup keeps 25 ps and slew
    # 20%, for the routed tile's ECO.
    global_route -start_incremental
    repair_design -slew_margin 20 -cap_margin 10
    repair_timing -setup -repair_tns 100 -setup_margin 25
    # Hold delay cells first, within the setup margin, then BUFx2 as in
    # the tree stage
    set delay_cells {HB*xp67_ASAP7_75t_L HB*xp67_ASAP7_75t_R}
    unset_dont_use $delay_cells
    repair_timing -hold -hold_margin 15 -setup_margin 25
    set_dont_use $delay_cells
    repair_timing -hold -hold_margin 15
    detailed_placement
    source $root/flow/common/pin_cells.tcl
    pin_cells::write_report $reports/grt_pin_cells.txt route
    global_route -end_incremental -congestion_report_file $reports/grt_congestion_repair.rpt
    global_connect
    estimate_parasitics -global_routing
    lappend lines [slack_line "after repair"]

    # --------------------------------------------------------------------------
    # Congestion by region
    # --------------------------------------------------------------------------
    # Guides are summed per layer in the regions that the feedthroughs, the
    # bank pins and the result port cross, against the raw track count.
    write_guides $reports/grt_guides.txt
    set die    [$block getDieArea]
    set die_w  [expr {[$die dx] / double($dbu)}]
    set die_h  [expr {[$die dy] / double($dbu)}]
    set bank_low  $die_h
    set bank_high 0.0
    set bank_east 0.0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            set box [$inst getBBox]
            set bank_low  [expr {min($bank_low, [$box yMin] / double($dbu))}]
            set bank_high [expr {max($bank_high, [$box yMax] / double($dbu))}]
            set bank_east [expr {max($bank_east, [$box xMax] / double($dbu))}]
        }
    }
    set bank_width [expr {[[[ord::get_db] findMaster fakeram_256x64] getWidth] / double($dbu)}]
    set result_low  $die_h
    set result_high 0.0
    foreach bterm [$block getBTerms] {
        if {[string match result_data* [$bterm getName]]} {
            set box [$bterm getBBox]
            set result_low  [expr {min($result_low, [$box yMin] / double($dbu))}]
            set result_high [expr {max($result_high, [$box yMax] / double($dbu))}]
        }
    }
    set regions [list \
        "south band"     [list 0 0 $die_w [expr {$bank_low - 2}]] \
        "over banks"     [list 0 $bank_low $bank_east $bank_high] \
        "decode channel" [list $bank_width $bank_low [expr {$bank_east - $bank_width}] $bank_high] \
        "bank pin edge"  [list [expr {$bank_width - 2}] $bank_low [expr {$bank_width + 2}] $bank_high] \
        "inner band"     [list $bank_east $bank_low $die_w $bank_high] \
        "north band"     [list 0 [expr {$bank_high + 2}] $die_w $die_h] \
        "result port"    [list [expr {$die_w - 8}] [expr {$result_low - 2}] $die_w [expr {$result_high + 2}]] \
        "west edge"      [list 0 0 4 $die_h] \
        "east edge"      [list [expr {$die_w - 4}] 0 $die_w $die_h] \
        "whole tile"     [list 0 0 $die_w $die_h]]

    set layers {M2 M3 M4 M5 M6}
    set demand {}
    set channel [open $reports/grt_guides.txt]
    while {[gets $channel line] >= 0} {
        if {[llength $line] != 5} continue
        lassign $line x0 y0 x1 y1 layer
        if {$layer ni $layers} continue
        set horizontal [expr {[[$tech findLayer $layer] getDirection] eq "HORIZONTAL"}]
        set x0 [expr {$x0 / double($dbu)}]
        set x1 [expr {$x1 / double($dbu)}]
        set y0 [expr {$y0 / double($dbu)}]
        set y1 [expr {$y1 / double($dbu)}]
        set middle [expr {$horizontal ? ($y0 + $y1) / 2 : ($x0 + $x1) / 2}]
        dict for {name box} $regions {
            lassign $box rx0 ry0 rx1 ry1
            if {$horizontal} {
                if {$middle < $ry0 || $middle >= $ry1} continue
                set length [expr {min($x1, $rx1) - max($x0, $rx0)}]
            } else {
                if {$middle < $rx0 || $middle >= $rx1} continue
                set length [expr {min($y1, $ry1) - max($y0, $ry0)}]
            }
            if {$length > 0} {
                dict set demand $name $layer [expr {([dict exists $demand $name $layer] ? [dict get $demand $name $layer] : 0.0) + $length}]
            }
        }
    }
    close $channel
    file delete $reports/grt_guides.txt

    set table [list [format "%-16s %s" region [join [lmap layer $layers {format "%7s" $layer}] ""]]]
    dict for {name box} $regions {
        lassign $box rx0 ry0 rx1 ry1
        set row [format "%-16s" $name]
        foreach layer $layers {
            set object [$tech findLayer $layer]
            set pitch  [expr {[$object getPitch] / double($dbu)}]
            if {[$object getDirection] eq "HORIZONTAL"} {
                set capacity [expr {($ry1 - $ry0) / $pitch * ($rx1 - $rx0)}]
            } else {
                set capacity [expr {($rx1 - $rx0) / $pitch * ($ry1 - $ry0)}]
            }
            set used [expr {[dict exists $demand $name $layer] ? 100.0 * [dict get $demand $name $layer] / $capacity : 0.0}]
            append row [format "%6.1f%%" $used]
        }
        lappend table $row
        puts "route: $row"
    }
    write_lines $reports/grt_regions.txt "Global route guides per region, as a share of the raw tracks." $table

    # --------------------------------------------------------------------------
    # Antennas
    # --------------------------------------------------------------------------
    repair_antennas -iterations 5 -ratio_margin 30
    global_connect
    set antenna_nets [check_antennas -report_file $reports/grt_antennas.txt]
    lappend lines [format "%-24s %d" "antenna nets" $antenna_nets]
    lappend lines [slack_line "global route, final"]
    write_lines $reports/grt_slack.txt "Both corners, flow SDC, global route parasitics (ps)." $lines
    write_db $out/5_1_grt.odb

} else {

    # --------------------------------------------------------------------------
    # Detailed route
    # --------------------------------------------------------------------------
    # The router is stopped after twelve passes. The first full run reached
    # 14 markers by its eleventh pass, all M6 spacing between feedthrough pins
    # and supply straps, which no later pass can move.
    detailed_route -output_drc $reports/route_drc.rpt -output_maze $out/logs/5_2_maze.log \
        -droute_end_iter 12 -verbose 1

    set antenna_nets [check_antennas -report_file $reports/route_antennas.txt]
    if {$antenna_nets} {
        repair_antennas -iterations 5 -ratio_margin 30
        global_connect
        detailed_route -output_drc $reports/route_drc.rpt -output_maze $out/logs/5_2_maze.log \
            -droute_end_iter 12 -verbose 1
        set antenna_nets [check_antennas -report_file $reports/route_antennas.txt]
    }

    # Markers in the router's report, by type and layer
    set counts {}
    set markers 0
    if {[file exists $reports/route_drc.rpt]} {
        set channel [open $reports/route_drc.rpt]
        set type ""
        while {[gets $channel line] >= 0} {
            if {[regexp {violation type:\s*(.*)$} $line -> type]} {
                incr markers
            } elseif {[regexp {layer\s*:\s*(\S+)} $line -> layer] && $type ne ""} {
                dict incr counts "$type on $layer"
                set type ""
            }
        }
        close $channel
    }
    set lines [list [format "%-32s %6d" "router violations" $markers]]
    dict for {key count} $counts {
        lappend lines [format "  %-30s %6d" $key $count]
    }
    lappend lines [format "%-32s %6d" "antenna nets" $antenna_nets]
    write_lines $reports/route_drc.txt "Detailed route markers and antennas." $lines
    foreach line $lines {
        puts "route: $line"
    }
    write_db $out/5_2_route.odb
}
