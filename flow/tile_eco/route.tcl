# ==============================================================================
# route.tcl : routing and repair of the ECO nets in the tile
# ==============================================================================
set out      $::env(TILE_ECO_OUT)
set root     $::env(TILE_ROOT)
set platform $::env(TILE_PLATFORM)
set reports  $out/reports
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
read_db $out/eco_2_place.odb
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set ::clock_tree_built 1
read_sdc $root/constraints/ope_tile_flow.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4* SDFL*}

set_routing_layers -signal M2-M6 -clock M4-M6
set_global_routing_layer_adjustment M2-M6 0.25

proc slack_line {label} {
    set line [format "%-28s" $label]
    foreach corner {slow fast} {
        append line [format "  %s setup %7.1f tns %8.1f hold %7.1f tns %8.1f" $corner \
            [sta::worst_slack -scene $corner -max] [sta::total_negative_slack -scene $corner -max] \
            [sta::worst_slack -scene $corner -min] [sta::total_negative_slack -scene $corner -min]]
    }
    puts "route: $line"
    return $line
}

# The SPEF is read after the SDC, because a load set after the parasitics is
# timed wrongly until they are read again.
proc extract {name} {
    set spef $::out/$name.spef
    extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
    write_spef $spef
    foreach corner {slow fast} {
        read_spef -corner $corner $spef
    }
    file delete $spef
}

proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    foreach bterm [$net getBTerms] {
        lappend pins [$bterm getName]
    }
    return [lsort $pins]
}

proc take_up {names} {
    set count 0
    foreach name $names {
        set net [$::block findNet $name]
        if {$net ne "NULL" && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr count
        }
    }
    return $count
}

proc markers {file} {
    set count 0
    if {[file exists $file]} {
        set channel [open $file]
        while {[gets $channel line] >= 0} {
            if {[string match "violation type:*" $line]} {
                incr count
            }
        }
        close $channel
    }
    return $count
}

# The detailed router can stop on a pin of an untouched net that has no
# access point (DRT-1231). That net then gives up its wire too, and the
# router starts again.
set access_nets {}
proc route_detail {label} {
    for {set attempt 1} {1} {incr attempt} {
        set failed [catch {tee -variable output {detailed_route -output_drc $::reports/eco_drc_$label.rpt \
            -output_maze $::out/logs/eco_maze_$label.log -droute_end_iter 12 -verbose 1}} message]
        if {!$failed} break
        if {$message ne "DRT-1231" || $attempt == 8 ||
            ![regexp {Pin (\S+)/([^/\s]+) does not have access point} $output -> inst_name pin]} {
            error $message
        }
        set net [[[$::block findInst $inst_name] findITerm $pin] getNet]
        lappend ::access_nets [$net getName]
        take_up [list [$net getName]]
        puts "route: $inst_name/$pin has no access point, [$net getName] gives up its wire"
    }
    set antenna_nets [check_antennas -report_file $::reports/eco_antennas_$label.txt]
    if {$antenna_nets} {
        repair_antennas -iterations 5 -ratio_margin 30
        global_connect
        detailed_route -output_drc $::reports/eco_drc_$label.rpt -output_maze $::out/logs/eco_maze_$label.log \
            -droute_end_iter 12 -verbose 1
        set antenna_nets [check_antennas -report_file $::reports/eco_antennas_$label.txt]
    }
    return [list [markers $::reports/eco_drc_$label.rpt] $antenna_nets]
}

# Guides of the nets that keep their wires are put back after each global
# route. With the new guides, the detailed router stopped on pins of such
# nets far from the patch (DRT-1231, no access point).
proc keep_guides {changed} {
    set skip [dict create]
    foreach name $changed {
        dict set skip $name 1
    }
    set ::kept_guides [dict create]
    foreach net [$::block getNets] {
        if {[$net getSigType] in {POWER GROUND} || [dict exists $skip [$net getName]]} continue
        set guides {}
        foreach guide [$net getGuides] {
            set box [$guide getBox]
            lappend guides [list [$guide getLayer] [$guide getViaLayer] [$box xMin] [$box yMin] \
                [$box xMax] [$box yMax] [$guide isCongested] [$guide isJumper] [$guide isConnectedToTerm]]
        }
        dict set ::kept_guides [$net getName] $guides
    }
}

proc restore_guides {} {
    set rect [odb::Rect]
    dict for {name guides} $::kept_guides {
        set net [$::block findNet $name]
        $net clearGuides
        foreach entry $guides {
            lassign $entry layer via x0 y0 x1 y1 congested jumper term
            $rect init $x0 $y0 $x1 $y1
            set guide [odb::dbGuide_create $net $layer $via $rect $congested]
            $guide setIsJumper $jumper
            $guide setIsConnectedToTerm $term
        }
    }
}

set channel [open $reports/eco_nets.txt]
set touched [lsort -unique [split [string trim [read $channel]] \n]]
close $channel

# ------------------------------------------------------------------------------
# Patch nets
# ------------------------------------------------------------------------------
# A session that starts from a routed database has no global routes, so
# incremental routing would see free tracks everywhere. Every net is routed
# globally once instead, which gives the new nets guides against the real
# demand, and only the nets with new or lost pins give up their wires.
keep_guides $touched
global_route -congestion_report_file $reports/eco_congestion.rpt
restore_guides
set wires [take_up $touched]
puts "route: [llength $touched] nets with new or lost pins, $wires wires taken up"
lassign [route_detail patch] patch_markers patch_antennas

extract eco_patch
set lines [list [slack_line "patch routed, extracted"]]
lappend lines [format "%-28s %7d" "patch nets" [llength $touched]]
lappend lines [format "%-28s %7d" "nets without pin access" [llength $access_nets]]
lappend lines [format "%-28s %7d" "router violations" $patch_markers]
lappend lines [format "%-28s %7d" "antenna nets" $patch_antennas]

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------
# The margins are small, because every path that the patch did not touch
# kept its routing and its sign-off slack, and a wider margin would repair
# the whole tile again.
set setup_margin 5
set hold_margin  3
set before_cells [dict create]
foreach inst [$block getInsts] {
    dict set before_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] \
        [$inst getPlacementStatus]]
}
set before_nets [dict create]
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    dict set before_nets [$net getName] [net_pins $net]
}

global_route -start_incremental
repair_design -slew_margin 20 -cap_margin 10
repair_timing -setup -repair_tns 100 -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin

# Cells that the repair left alone are locked, so that legalization moves
# only new and resized ones.
set kept {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before_cells $name]} continue
    lassign [dict get $before_cells $name] master location status
    if {[[$inst getMaster] getName] eq $master && $status eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend kept $inst
    }
}
detailed_placement
foreach inst $kept {
    $inst setPlacementStatus PLACED
}
global_connect

set added   0
set resized 0
set repaired {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before_cells $name]} {
        incr added
    } else {
        lassign [dict get $before_cells $name] master location
        if {[[$inst getMaster] getName] eq $master && [$inst getLocation] eq $location} continue
        incr resized
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            lappend repaired [$net getName]
        }
    }
}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set name [$net getName]
    if {![dict exists $before_nets $name] || [dict get $before_nets $name] ne [net_pins $net]} {
        lappend repaired $name
    }
}
set repaired [lsort -unique $repaired]
lappend lines [format "%-28s %7d" "repair cells added" $added]
lappend lines [format "%-28s %7d" "repair cells changed" $resized]
lappend lines [format "%-28s %7d" "repair nets" [llength $repaired]]

if {[llength $repaired]} {
    set wires [take_up $repaired]
    keep_guides $repaired
    global_route -end_incremental -congestion_report_file $reports/eco_congestion_repair.rpt
    restore_guides
    puts "route: [llength $repaired] nets changed by repair, $wires wires taken up"
    lassign [route_detail repair] repair_markers repair_antennas
    extract eco_repair
    lappend lines [slack_line "repair routed, extracted"]
    lappend lines [format "%-28s %7d" "router violations" $repair_markers]
    lappend lines [format "%-28s %7d" "antenna nets" $repair_antennas]
} else {
    global_route -end_incremental
}

# ------------------------------------------------------------------------------
# Outputs
# ------------------------------------------------------------------------------
set channel [open $reports/eco_route_nets.txt w]
puts $channel [join [lsort -unique [concat $touched $repaired $access_nets]] \n]
close $channel
set channel [open $reports/eco_route.txt w]
puts $channel "Routing and repair of the ECO, both corners in one session, flow SDC (ps)."
foreach line $lines {
    puts $channel $line
}
close $channel
write_db $out/5_2_route.odb
