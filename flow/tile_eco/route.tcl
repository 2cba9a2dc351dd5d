# ==============================================================================
# route.tcl : routing and repair of the ECO nets in the tile
# ==============================================================================
# TILE_ECO_STEP is patch, swap, apply or check. The patch routes the ECO's
# nets among the tile's routed wires, the swap chooses cells near setup for
# SLVT and apply swaps them, and the check times the routed patch on
# extracted parasitics and changes nothing. Each runs in a session of its
# own.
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
source $root/flow/common/vt_swap.tcl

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
# Incremental routing
# ------------------------------------------------------------------------------
# The wires of the nets that the patch touched are taken up, and the new
# nets have none. The global router routes only the nets without wires, and
# the detailed router starts from every other net's wires as they are and
# moves only those its repair needs (on tile-eco-r11, 411 nets of the frozen
# tile got new wires, 256 of them taken up here). Until
# tile-eco-r10 every untouched net was held as special wiring instead; the
# router then kept the new wires clear of those only by the rules it applies
# to special wiring, and 74 corner spacing markers against them remained.
#
# A pin without an access point (DRT-1231) can stop the detailed router on a
# net that was not touched. The nets that cut_nets finds below are taken up
# before the route, and a stop on any other net is still caught here. That
# net is written to eco_stuck_nets.txt and the session stops. The make rule
# then runs the step again, and the next session takes the listed nets'
# wires up with the patch's. A second route in the stopped session made no
# progress (tile-r20's ECO kept 1,980 markers for 64 passes). The error that
# reaches Tcl holds only the message code, so the router's output is teed
# into a string and the pin or net is read from there.
proc stuck_nets {output} {
    set nets {}
    foreach line [split $output \n] {
        if {![string match *DRT-1231* $line]} continue
        if {[regexp {net (\S+)} $line -> name]} {
            lappend nets $name
        } elseif {[regexp {Pin (\S+)/([^/\s]+) does not have access point} $line -> inst_name pin]} {
            set inst [$::block findInst $inst_name]
            if {$inst eq "NULL"} continue
            set iterm [$inst findITerm $pin]
            if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
                lappend nets [[$iterm getNet] getName]
            }
        }
    }
    return [lsort -unique $nets]
}

# ------------------------------------------------------------------------------
# Wires cut at a worker edge along a pin
# ------------------------------------------------------------------------------
# The router's first three passes split the tile into workers of 7 gcells,
# shifted by 0, 2 and 5 gcells, and each worker cuts a wire at its edge. Where
# the tile's route reached a pin at its last access point before such an edge
# and ran on along the pin, the piece beyond the edge touches the pin inside a
# worker that holds none of its access points. The ECO's route meets the same
# edges, and a worker there that rips the net up stops with DRT-1231. Every
# stop of tile-eco-r17 and -r18 was on such a net, so these nets are taken up
# with the patch's before the router starts.
proc worker_edges {coordinates} {
    set edges [dict create]
    set index 0
    foreach coordinate $coordinates {
        if {$index > 0 && [expr {$index % 7}] in {0 2 5}} {
            dict set edges $coordinate 1
        }
        incr index
    }
    return $edges
}

proc pin_boxes {net} {
    set boxes {}
    foreach iterm [$net getITerms] {
        set inst   [$iterm getInst]
        set master [$inst getMaster]
        set orient [$inst getOrient]
        if {$orient ni {R0 MX MY R180}} continue
        set origin [$inst getBBox]
        set width  [$master getWidth]
        set height [$master getHeight]
        foreach mpin [[$iterm getMTerm] getMPins] {
            foreach box [$mpin getGeometry] {
                set layer [$box getTechLayer]
                if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} continue
                lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
                if {$orient in {MX R180}} {
                    lassign [list [expr {$height - $y1}] [expr {$height - $y0}]] y0 y1
                }
                if {$orient in {MY R180}} {
                    lassign [list [expr {$width - $x1}] [expr {$width - $x0}]] x0 x1
                }
                lappend boxes [list [$layer getName] [expr {[$origin xMin] + $x0}] [expr {[$origin yMin] + $y0}] \
                                   [expr {[$origin xMin] + $x1}] [expr {[$origin yMin] + $y1}]]
            }
        }
    }
    foreach bterm [$net getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                set layer [$box getTechLayer]
                if {$layer eq "NULL"} continue
                lappend boxes [list [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
    return $boxes
}

proc cut_nets {taken} {
    set grid    [$::block getGCellGrid]
    set edges_x [worker_edges [$grid getGridX]]
    set edges_y [worker_edges [$grid getGridY]]
    set skip [dict create]
    foreach name $taken {
        dict set skip $name 1
    }
    set decoder [odb::dbWireDecoder]
    set nets {}
    foreach net [$::block getNets] {
        if {[$net getSigType] in {POWER GROUND} || [dict exists $skip [$net getName]]} continue
        set wire [$net getWire]
        if {$wire eq "NULL"} continue

        # Points of the wire on a worker edge
        set points {}
        set layer ""
        $decoder begin $wire
        while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
            if {$op == $odb::dbWireDecoder_PATH || $op == $odb::dbWireDecoder_JUNCTION ||
                $op == $odb::dbWireDecoder_SHORT} {
                set layer [[$decoder getLayer] getName]
                continue
            }
            if {$op == $odb::dbWireDecoder_POINT} {
                lassign [$decoder getPoint] x y
            } elseif {$op == $odb::dbWireDecoder_POINT_EXT} {
                lassign [$decoder getPoint_ext] x y
            } else {
                continue
            }
            if {[dict exists $edges_x $x]} {
                lappend points [list $layer x $x $y]
            }
            if {[dict exists $edges_y $y]} {
                lappend points [list $layer y $x $y]
            }
        }
        if {![llength $points]} continue

        # Pins that the edge crosses at such a point
        set boxes [pin_boxes $net]
        set cut 0
        foreach point $points {
            lassign $point layer axis x y
            foreach box $boxes {
                lassign $box pin_layer x0 y0 x1 y1
                if {$pin_layer ne $layer} continue
                if {($axis eq "x" && $x0 < $x && $x < $x1 && $y0 <= $y && $y <= $y1) ||
                    ($axis eq "y" && $y0 < $y && $y < $y1 && $x0 <= $x && $x <= $x1)} {
                    set cut 1
                    break
                }
            }
            if {$cut} break
        }
        if {$cut} {
            lappend nets [$net getName]
        }
    }
    return $nets
}

proc route_patch {names label} {
    set names [lsort -unique $names]
    set taken [take_up $names]
    append_lines $::reports/eco_route_nets.txt $names
    global_route -allow_congestion -congestion_report_file $::reports/eco_congestion_$label.rpt
    utl::teeStringBegin
    set failed [catch {detailed_route -output_drc $::reports/eco_drc.rpt \
                           -output_maze $::out/logs/eco_maze_$label.log \
                           -droute_end_iter 64 -verbose 1} message]
    set output [utl::teeStringEnd]
    if {$failed} {
        set stuck [stuck_nets $output]
        if {[string match *DRT-1231* $message] && [llength $stuck]} {
            append_lines $::reports/eco_stuck_nets.txt $stuck
            error "route: DRT-1231 on [llength $stuck] nets, listed for the next session"
        }
        error "route: detailed route stopped: $message"
    }
    # A metal-only ECO adds no diode (TILE_ECO_DIODES=0), so an antenna that
    # its route leaves stays in the count, and the make rule fails on it.
    set antennas [check_antennas -report_file $::reports/eco_antennas.txt]
    set diodes [expr {![info exists ::env(TILE_ECO_DIODES)] || $::env(TILE_ECO_DIODES)}]
    if {$antennas && $diodes} {
        repair_antennas -iterations 5 -ratio_margin 30
        global_connect
        detailed_route -output_drc $::reports/eco_drc.rpt -output_maze $::out/logs/eco_maze_${label}_antenna.log \
            -droute_end_iter 64 -verbose 1
        set antennas [check_antennas -report_file $::reports/eco_antennas.txt]
    }
    set markers [markers $::reports/eco_drc.rpt]
    set channel [open $::reports/eco_route_status.txt w]
    puts $channel "$markers $antennas"
    close $channel
    return [list [llength $names] $taken $markers $antennas]
}

proc append_lines {file lines} {
    set channel [open $file a]
    foreach line $lines {
        puts $channel $line
    }
    close $channel
}

proc route_line {label figures} {
    lassign $figures names taken markers antennas
    return [format "%-28s nets %5d  wires taken up %5d  markers %4d  antenna nets %3d" $label $names $taken $markers $antennas]
}

set lines {}
switch $step {
    patch {

        # ----------------------------------------------------------------------
        # Patch nets
        # ----------------------------------------------------------------------
        foreach file {eco_route_nets.txt eco_route.txt} {
            file delete $reports/$file
        }
        set channel [open $reports/eco_nets.txt]
        set touched [split [string trim [read $channel]] \n]
        close $channel
        if {[file exists $reports/eco_stuck_nets.txt]} {
            set channel [open $reports/eco_stuck_nets.txt]
            lappend touched {*}[split [string trim [read $channel]] \n]
            close $channel
        }
        set cut [cut_nets $touched]
        set channel [open $reports/eco_cut_nets.txt w]
        puts -nonewline $channel [join $cut \n]
        close $channel
        lappend lines [format "%-28s nets %5d" "cut at worker edges" [llength $cut]]
        lappend touched {*}$cut
        lappend lines [route_line "patch routed" [route_patch $touched patch]]
    }
    swap {

        # ----------------------------------------------------------------------
        # Vt swap near setup
        # ----------------------------------------------------------------------
        # The new cone's slack moves by 10 to 20 ps with each route of the
        # patch (tile-eco-r20 to -r22), more than its sizing margin covers,
        # and its worst path runs through RVT gates of the frozen tile ahead
        # of the taps (tile-eco-r22: -5.4 ps, 174 ps in one OA211x2).
        set swap_margin 15.0
        extract eco_swap
        lappend lines [slack_line "routed, before the swap"]
        set count [vt_swap::choose $swap_margin $reports/eco_swap.txt slow]
        lappend lines [format "%-28s cells %5d" "swapped to SLVT" $count]
        lappend lines [slack_line "routed, after the swap"]
    }
    apply {

        # ----------------------------------------------------------------------
        # Swaps chosen by the swap step
        # ----------------------------------------------------------------------
        set count [vt_swap::apply $block $reports/eco_swap.txt]
        lappend lines [format "%-28s cells %5d" "swaps applied" $count]
    }
    check {

        # ----------------------------------------------------------------------
        # Timing of the routed patch on extracted parasitics
        # ----------------------------------------------------------------------
        # Nothing is changed here. Until tile-eco-r7 a repair_timing Vt swap
        # stood here: it stopped with signal 11 on every database that had a
        # violation (tile-eco-r1, -r5, -r6), and where it ran through with
        # nothing to swap (tile-eco-r7) the database it wrote had new wires on
        # every one of its 39,537 signal nets. The swap step above replaces
        # cells by name and leaves the wires as they are.
        extract eco_check
        lappend lines [slack_line "routed, extracted"]
    }
    default {
        error "route: unknown step $step"
    }
}

# ------------------------------------------------------------------------------
# Outputs
# ------------------------------------------------------------------------------
foreach line $lines {
    puts "route: $line"
}
append_lines $reports/eco_route.txt $lines
if {$step ni {swap check}} {
    write_db $out/$::env(TILE_ECO_DB)
}
