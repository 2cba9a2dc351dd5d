# ==============================================================================
# place.tcl : placement of the ECO cells in the routed tile
# ==============================================================================
set out     $::env(TILE_ECO_OUT)
set reports $out/reports
file mkdir $reports
set_thread_count $::env(TILE_THREADS)

define_corners slow fast
foreach lib $::env(TILE_LIBS_SS) {
    read_liberty -corner slow $lib
}
foreach lib $::env(TILE_LIBS_FF) {
    read_liberty -corner fast $lib
}
read_db $out/eco_1_patch.odb
source $::env(TILE_PLATFORM)/setRC.tcl
set_wire_rc -clock -layer M5
set ::clock_tree_built 1
read_sdc $::env(TILE_ROOT)/constraints/ope_tile_flow.sdc
set_propagated_clock [all_clocks]
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4* SDFL*}
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# Fill comes back in the finish step.
remove_fillers

# ------------------------------------------------------------------------------
# Start points
# ------------------------------------------------------------------------------
# Each new cell starts at the mean of the pins it connects to, and the new
# cells among themselves are averaged again until they settle.
set added {}
foreach inst [$block getInsts] {
    if {[string match eco_* [$inst getName]]} {
        lappend added $inst
    }
}
if {![llength $added]} {
    error "place: no eco_ cells in the patched database"
}

set die [$block getDieArea]
set start_x [expr {([$die xMin] + [$die xMax]) / 2}]
set start_y [expr {([$die yMin] + [$die yMax]) / 2}]
foreach inst $added {
    dict set position [$inst getName] [list $start_x $start_y]
}

# A tap buffer stands at the driver of the routed net that it taps, so that
# net gains only a short stub and the buffer's own net carries the wire to
# the cone. Placed at the mean of their pins instead, taps lengthened nets
# of x1 gates by up to 10 fF, and 7 shifted registers that the patch does
# not change missed setup by up to 84 ps on placement estimates.
set taps [dict create]
foreach inst $added {
    if {![string match eco_tap_* [$inst getName]]} continue
    set driver [[[$inst findITerm A] getNet] getFirstOutput]
    if {$driver eq "NULL"} continue
    lassign [$driver getAvgXY] found x y
    if {!$found} {
        lassign [[$driver getInst] getLocation] x y
    }
    dict set position [$inst getName] [list $x $y]
    dict set taps [$inst getName] 1
}

for {set round 0} {$round < 40} {incr round} {
    foreach inst $added {
        if {[dict exists $taps [$inst getName]]} continue
        set sum_x 0.0
        set sum_y 0.0
        set count 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
            foreach other [$net getITerms] {
                set neighbour [$other getInst]
                if {$neighbour eq $inst} continue
                set name [$neighbour getName]
                if {[dict exists $position $name]} {
                    lassign [dict get $position $name] x y
                } else {
                    lassign [$other getAvgXY] found x y
                    if {!$found} {
                        lassign [$neighbour getLocation] x y
                    }
                }
                set sum_x [expr {$sum_x + $x}]
                set sum_y [expr {$sum_y + $y}]
                incr count
            }
            foreach bterm [$net getBTerms] {
                set box [$bterm getBBox]
                set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2}]
                set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2}]
                incr count
            }
        }
        if {$count} {
            dict set position [$inst getName] [list [expr {round($sum_x / $count)}] [expr {round($sum_y / $count)}]]
        }
    }
}

# ------------------------------------------------------------------------------
# Fanout of the new nets
# ------------------------------------------------------------------------------
# A new net with more than max_sinks sinks reaches them through buffers, one
# for each group of at most max_sinks sinks, split in halves across the
# longer side until each group fits, each buffer at its group's centre. On
# tile-eco-r5 one tap buffer fed 36 gates of the new cone across the
# readout, the last of them 95 ps behind it, and 7 round_bit registers
# missed setup by up to 51 ps after routing, because the repair here only
# sizes cells.
set max_sinks 8
set group_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
proc sink_point {iterm} {
    set name [[$iterm getInst] getName]
    if {[dict exists $::position $name]} {
        return [dict get $::position $name]
    }
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        lassign [[$iterm getInst] getLocation] x y
    }
    return [list $x $y]
}
proc split_sinks {sinks} {
    if {[llength $sinks] <= $::max_sinks} {
        return [list $sinks]
    }
    set xs {}
    set ys {}
    foreach sink $sinks {
        lassign [sink_point $sink] x y
        lappend xs $x
        lappend ys $y
    }
    set xs [lsort -integer $xs]
    set ys [lsort -integer $ys]
    set axis [expr {([lindex $xs end] - [lindex $xs 0]) >= ([lindex $ys end] - [lindex $ys 0]) ? 0 : 1}]
    set keyed {}
    foreach sink $sinks {
        lappend keyed [list [lindex [sink_point $sink] $axis] $sink]
    }
    set keyed [lsort -integer -index 0 $keyed]
    set half [expr {[llength $keyed] / 2}]
    set first [lmap item [lrange $keyed 0 [expr {$half - 1}]] {lindex $item 1}]
    set second [lmap item [lrange $keyed $half end] {lindex $item 1}]
    return [concat [split_sinks $first] [split_sinks $second]]
}
set group_buffers 0
foreach inst $added {
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        set sinks {}
        foreach other [$net getITerms] {
            if {[$other isInputSignal]} {
                lappend sinks $other
            }
        }
        if {[llength $sinks] <= $max_sinks} continue
        foreach group [split_sinks $sinks] {
            incr group_buffers
            set buffer [odb::dbInst_create $block $group_master eco_fan_$group_buffers]
            set output [odb::dbNet_create $block eco_net_fan_$group_buffers]
            [$buffer findITerm Y] connect $output
            [$buffer findITerm A] connect $net
            set sum_x 0
            set sum_y 0
            foreach sink $group {
                lassign [sink_point $sink] x y
                incr sum_x $x
                incr sum_y $y
                $sink disconnect
                $sink connect $output
            }
            dict set position eco_fan_$group_buffers \
                [list [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]]
            lappend fan_buffers $buffer
        }
    }
}
if {$group_buffers} {
    set added [concat $added $fan_buffers]
}
puts "place: $group_buffers fanout buffers"

foreach inst $added {
    lassign [dict get $position [$inst getName]] x y
    $inst setOrient R0
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}

# ------------------------------------------------------------------------------
# Legalization
# ------------------------------------------------------------------------------
# Every cell of the start database is locked, so the placer moves only the
# new ones.
set locked {}
set kept_names [dict create]
foreach inst [$block getInsts] {
    dict set kept_names [$inst getName] 1
    if {[$inst getPlacementStatus] eq "PLACED" && ![string match eco_* [$inst getName]]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
# One free site on each side of a new cell leaves the router room for its
# pins among the routed cells around it.
set_placement_padding -instances [get_cells eco_*] -left 1 -right 1
detailed_placement
set_placement_padding -instances [get_cells eco_*] -left 0 -right 0
foreach inst $locked {
    $inst setPlacementStatus PLACED
}

# ------------------------------------------------------------------------------
# Repair of the new cone
# ------------------------------------------------------------------------------
# The copied gates come at the sizes that synthesis chose without wires, and
# the routed cone missed setup by 208 ps at SS. Only the new cells are sized
# here, on placement estimates, with every other cell held. Buffering is
# left out, because a buffer before a held load stops the resizer
# (RSZ-3006).
set channel [open $reports/eco_nets.txt]
set touched [split [string trim [read $channel]] \n]
close $channel
set free [dict create]
foreach name $touched {
    dict set free $name 1
}
set held_cells {}
foreach inst [$block getInsts] {
    if {![string match eco_* [$inst getName]]} {
        $inst setDoNotTouch 1
        lappend held_cells $inst
    }
}
# The margin is 80 ps, because routing among held wires costs the new nets
# more than the estimate shows: tile-eco-r6 read +21 ps here at a margin of
# 20 ps and -26.5 ps once routed and extracted, with RVT gates left on the
# new cone's worst path.
estimate_parasitics -placement
repair_timing -setup -setup_margin 80 -repair_tns 100 -skip_buffering -skip_gate_cloning \
    -skip_buffer_removal
foreach inst $held_cells {
    $inst setDoNotTouch 0
}

# Buffers of the repair take the eco_ prefix of the patch.
set count 0
foreach inst [$block getInsts] {
    if {![string match eco_* [$inst getName]] && [$inst getPlacementStatus] ne "LOCKED" &&
        ![dict exists $kept_names [$inst getName]]} {
        incr count
        $inst rename eco_repair_$count
        lappend added $inst
    }
}
foreach inst $locked {
    $inst setPlacementStatus LOCKED
}
set_placement_padding -instances [get_cells eco_*] -left 1 -right 1
detailed_placement
set_placement_padding -instances [get_cells eco_*] -left 0 -right 0
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
global_connect
check_placement -verbose

foreach inst [$block getInsts] {
    if {![string match eco_* [$inst getName]]} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            dict set free [$net getName] 1
        }
    }
}
set channel [open $reports/eco_nets.txt w]
puts $channel [join [lsort [dict keys $free]] \n]
close $channel

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------
set total 0.0
set worst 0.0
foreach inst $added {
    if {![dict exists $position [$inst getName]]} continue
    lassign [dict get $position [$inst getName]] x y
    lassign [$inst getLocation] placed_x placed_y
    set moved [expr {(abs($placed_x - $x) + abs($placed_y - $y)) / double($dbu)}]
    set total [expr {$total + $moved}]
    set worst [expr {max($worst, $moved)}]
}
set lines [list \
    [format "%-28s %7d" "cells placed" [llength $added]] \
    [format "%-28s %7d" "fanout buffers" $group_buffers] \
    [format "%-28s %7d" "buffers of the repair" $count] \
    [format "%-28s %7.2f" "mean legalization move, um" [expr {$total / [llength $added]}]] \
    [format "%-28s %7.2f" "largest legalization move, um" $worst]]
set channel [open $reports/eco_place.txt w]
puts $channel "Placement of the ECO cells."
foreach line $lines {
    puts "place: $line"
    puts $channel $line
}
close $channel

write_db $out/eco_2_place.odb
