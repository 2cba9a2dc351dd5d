# ==============================================================================
# route.tcl : routing and repair of the ECO nets in the tile
# ==============================================================================
# TILE_ECO_STEP is patch, fix or check. A fix takes up the nets of the last
# markers and antennas again, and the check times the routed patch on
# extracted parasitics and changes nothing. Each runs in a session of its own, because a
# second global_route in one session gave guides that the detailed router
# refused (DRT-0218) for nets that were held in the first.
set step     $::env(TILE_ECO_STEP)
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
read_db $out/$::env(TILE_ECO_IN)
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

# ------------------------------------------------------------------------------
# Held wires
# ------------------------------------------------------------------------------
# The detailed router reroutes every regular net it is given, so each net
# that keeps its routing is held as a special net while the others are
# routed. Its wire is detached and its shapes are copied as special wires,
# with the patches read from a DEF, because the path iterator leaves them
# out. Afterwards the copies are removed and the wire is attached again
# unchanged. Its guides are kept aside too, because the router reads them,
# and its pins are disconnected meanwhile: the router's last step stopped on
# the access points of pins on special nets (DRT-0300, or a crash).
proc hold_wires {routed} {
    set skip [dict create]
    foreach name $routed {
        dict set skip $name 1
    }
    set def $::out/eco_hold.def
    write_def $def
    set patches [dict create]
    set channel [open $def]
    set in_nets 0
    set name ""
    while {[gets $channel line] >= 0} {
        if {!$in_nets} {
            set in_nets [string match "NETS *" $line]
            continue
        }
        if {[string match "END NETS*" $line]} break
        if {[regexp {^\s*- (\S+)} $line -> name]} continue
        if {[regexp {(?:NEW|ROUTED)\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s+(-?\d+)\s+(-?\d+)\s*\)} \
                $line -> layer x y x0 y0 x1 y1]} {
            dict lappend patches $name [list $layer [expr {$x + $x0}] [expr {$y + $y0}] [expr {$x + $x1}] [expr {$y + $y1}]]
        }
    }
    close $channel
    file delete $def

    set tech [[ord::get_db] getTech]
    set iterator [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    set ::held {}
    foreach net [$::block getNets] {
        if {[$net getSigType] in {POWER GROUND} || [dict exists $skip [$net getName]]} continue
        set wire [$net getWire]
        if {$wire eq "NULL"} continue
        set special [odb::dbSWire_create $net ROUTED]
        $iterator begin $wire
        while {[$iterator getNextPath $path]} {
            while {[$iterator getNextShape $path_shape]} {
                set shape [$path_shape cget -shape]
                if {[$shape isVia]} {
                    set via [$shape getTechVia]
                    if {$via eq "NULL"} {
                        set via [$shape getVia]
                    }
                    set box [$via getBBox]
                    odb::dbSBox_create $special $via [expr {[$shape xMin] - [$box xMin]}] \
                        [expr {[$shape yMin] - [$box yMin]}] NONE
                } else {
                    odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] \
                        [$shape xMax] [$shape yMax] NONE
                }
            }
        }
        if {[dict exists $patches [$net getName]]} {
            foreach patch [dict get $patches [$net getName]] {
                lassign $patch layer x0 y0 x1 y1
                odb::dbSBox_create $special [$tech findLayer $layer] $x0 $y0 $x1 $y1 NONE
            }
        }
        set guides {}
        foreach guide [$net getGuides] {
            set box [$guide getBox]
            lappend guides [list [$guide getLayer] [$guide getViaLayer] [$box xMin] [$box yMin] \
                [$box xMax] [$box yMax] [$guide isCongested] [$guide isJumper] [$guide isConnectedToTerm]]
        }
        set pins {}
        foreach iterm [$net getITerms] {
            lappend pins $iterm
            $iterm disconnect
        }
        $net clearGuides
        $wire detach
        $net setSpecial
        lappend ::held [list $net $wire $special $guides $pins]
    }
    puts "route: [llength $::held] nets held, [llength $routed] free to route"
}

proc release_wires {} {
    set rect [odb::Rect]
    foreach entry $::held {
        lassign $entry net wire special guides pins
        odb::dbSWire_destroy $special
        $net clearSpecial
        foreach iterm $pins {
            $iterm connect $net
        }
        $wire attach $net
        foreach guide $guides {
            lassign $guide layer via x0 y0 x1 y1 congested jumper term
            $rect init $x0 $y0 $x1 $y1
            set object [odb::dbGuide_create $net $layer $via $rect $congested]
            $object setIsJumper $jumper
            $object setIsConnectedToTerm $term
        }
    }
    set ::held {}
}

# Signal nets whose wires pass within a micron of a pin of the new or moved
# cells are left free as well, clock nets aside. With every other wire held, the router went
# on for twelve passes over several hundred markers around the readout
# (spacing and end-of-line rules on M2 and M3), where the new cells sit
# among routed ones.
set neighbour_um 1.0
proc cell_points {placed} {
    set points {}
    foreach name $placed {
        set inst [$::block findInst $name]
        if {$inst eq "NULL"} continue
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] in {POWER GROUND}} continue
            lassign [$iterm getAvgXY] found x y
            if {$found} {
                lappend points [list $x $y]
            }
        }
    }
    return $points
}

proc neighbours {routed points} {
    set dbu  [$::block getDbUnitsPerMicron]
    set grid $dbu
    set reach [expr {int(ceil($::neighbour_um))}]
    set cells [dict create]
    foreach point $points {
        lassign $point x y
        set cx [expr {$x / $grid}]
        set cy [expr {$y / $grid}]
        for {set dx -$reach} {$dx <= $reach} {incr dx} {
            for {set dy -$reach} {$dy <= $reach} {incr dy} {
                dict set cells [expr {$cx + $dx}],[expr {$cy + $dy}] 1
            }
        }
    }
    set skip [dict create]
    foreach name $routed {
        dict set skip $name 1
    }
    set iterator [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    set near {}
    foreach net [$::block getNets] {
        if {[$net getSigType] in {POWER GROUND CLOCK} || [dict exists $skip [$net getName]]} continue
        set wire [$net getWire]
        if {$wire eq "NULL"} continue
        set hit 0
        $iterator begin $wire
        while {!$hit && [$iterator getNextPath $path]} {
            while {!$hit && [$iterator getNextShape $path_shape]} {
                set shape [$path_shape cget -shape]
                for {set gx [expr {[$shape xMin] / $grid}]} {$gx <= [$shape xMax] / $grid && !$hit} {incr gx} {
                    for {set gy [expr {[$shape yMin] / $grid}]} {$gy <= [$shape yMax] / $grid && !$hit} {incr gy} {
                        set hit [dict exists $cells $gx,$gy]
                    }
                }
            }
        }
        if {$hit} {
            lappend near [$net getName]
        }
    }
    return $near
}

proc route_held {free label} {
    hold_wires $free
    global_route -congestion_report_file $::reports/eco_congestion_$label.rpt
    detailed_route -output_drc $::reports/eco_drc_$label.rpt -output_maze $::out/logs/eco_maze_$label.log \
        -droute_end_iter 12 -verbose 1
    release_wires
}

# Markers left between a routed net and a held one are taken up again with
# the nets around them free, up to three times.
proc marker_points {file} {
    set dbu [$::block getDbUnitsPerMicron]
    set nets {}
    set points {}
    if {![file exists $file]} {
        return [list $nets $points]
    }
    set channel [open $file]
    while {[gets $channel line] >= 0} {
        if {[regexp {srcs:(.*)$} $line -> sources]} {
            foreach source $sources {
                if {[regexp {^net:(.+)$} $source -> name] && $name ni {VDD VSS}} {
                    lappend nets $name
                }
            }
        } elseif {[regexp {bbox = \(\s*([-\d.]+),\s*([-\d.]+)\s*\) - \(\s*([-\d.]+),\s*([-\d.]+)\s*\)} $line -> x0 y0 x1 y1]} {
            lappend points [list [expr {round(($x0 + $x1) / 2 * $dbu)}] [expr {round(($y0 + $y1) / 2 * $dbu)}]]
        }
    }
    close $channel
    return [list [lsort -unique $nets] $points]
}

proc antenna_nets {file} {
    set nets {}
    if {[file exists $file]} {
        set channel [open $file]
        while {[gets $channel line] >= 0} {
            if {[regexp {^\s*Net:?\s+(\S+)} $line -> name]} {
                lappend nets $name
            }
        }
        close $channel
    }
    return [lsort -unique $nets]
}

proc append_lines {file lines} {
    set channel [open $file a]
    foreach line $lines {
        puts $channel $line
    }
    close $channel
}

proc route_nets {names points label} {
    set names [lsort -unique $names]
    take_up $names
    set free [lsort -unique [concat $names [neighbours $names $points]]]
    append_lines $::reports/eco_route_nets.txt $names
    append_lines $::reports/eco_route_free.txt $free
    hold_wires $free
    global_route -allow_congestion -congestion_report_file $::reports/eco_congestion_$label.rpt
    if {$::step eq "fix" && [llength $::antenna_fix]} {
        repair_antennas -iterations 5 -ratio_margin 30
        global_connect
    }
    detailed_route -output_drc $::reports/eco_drc.rpt -output_maze $::out/logs/eco_maze_$label.log \
        -droute_end_iter 12 -verbose 1
    release_wires
    set antennas [check_antennas -report_file $::reports/eco_antennas.txt]
    set markers [markers $::reports/eco_drc.rpt]
    set channel [open $::reports/eco_route_status.txt w]
    puts $channel "$markers $antennas"
    close $channel
    return [list [llength $names] [llength $free] $markers $antennas]
}

proc route_line {label figures} {
    lassign $figures names free markers antennas
    return [format "%-28s nets %5d  free %5d  markers %4d  antenna nets %3d" $label $names $free $markers $antennas]
}

set lines {}
set antenna_fix {}
switch $step {
    patch {

        # ----------------------------------------------------------------------
        # Patch nets
        # ----------------------------------------------------------------------
        foreach file {eco_route_nets.txt eco_route_free.txt eco_route.txt} {
            file delete $reports/$file
        }
        set channel [open $reports/eco_nets.txt]
        set touched [split [string trim [read $channel]] \n]
        close $channel
        set eco_cells {}
        foreach inst [$block getInsts] {
            if {[string match eco_* [$inst getName]]} {
                lappend eco_cells [$inst getName]
            }
        }
        lappend lines [route_line "patch routed" [route_nets $touched [cell_points $eco_cells] patch]]
    }
    fix {

        # ----------------------------------------------------------------------
        # Markers and antennas left
        # ----------------------------------------------------------------------
        # The nets of each marker and the nets around it are routed again,
        # and antenna nets get the router's diodes.
        # A wider reach than for the patch, because a marker's own nets
        # alone could not move far enough among held wires.
        set neighbour_um 3.0
        lassign [marker_points $reports/eco_drc.rpt] marker_nets points
        set antenna_fix [antenna_nets $reports/eco_antennas.txt]
        lassign [split [string trim [exec cat $reports/eco_route_status.txt]]] markers antennas
        if {$antennas && ![llength $antenna_fix]} {
            error "route: $antennas antenna nets, but none named in $reports/eco_antennas.txt"
        }
        set again [concat $marker_nets $antenna_fix]
        foreach net $antenna_fix {
            foreach iterm [[$block findNet $net] getITerms] {
                lassign [$iterm getAvgXY] found x y
                if {$found} {
                    lappend points [list $x $y]
                }
            }
        }
        lappend lines [route_line "markers routed again" [route_nets $again $points fix]]
    }
    check {

        # ----------------------------------------------------------------------
        # Timing of the routed patch on extracted parasitics
        # ----------------------------------------------------------------------
        # Nothing is changed here. A Vt-swap repair stood here until
        # tile-eco-r7: it stopped with signal 11 in repair_timing on every
        # database that had a violation (tile-eco-r1, -r5, -r6), and where it
        # ran through with nothing to swap (tile-eco-r7) the database it wrote
        # had new wires on every one of its 39,537 signal nets. The new cone
        # is sized with margin before routing instead (place.tcl).
        extract eco_check
        lappend lines [slack_line "routed, extracted"]
    }
}

# ------------------------------------------------------------------------------
# Outputs
# ------------------------------------------------------------------------------
foreach line $lines {
    puts "route: $line"
}
append_lines $reports/eco_route.txt $lines
if {$step ne "check"} {
    write_db $out/$::env(TILE_ECO_DB)
}
