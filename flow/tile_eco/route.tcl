# ==============================================================================
# route.tcl : routing and repair of the ECO nets in the tile
# ==============================================================================
# TILE_ECO_STEP is patch or check. The patch routes the ECO's nets among the
# tile's routed wires, and the check times the routed patch on extracted
# parasitics and changes nothing. Each runs in a session of its own.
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
# net that was not touched. That net is written to eco_stuck_nets.txt and the
# session stops; the make rule runs the step again, and the next session takes
# the listed nets' wires up with the patch's. A second route in the stopped
# session made no progress (tile-r20's ECO kept 1,980 markers for 64
# passes). The error that reaches Tcl holds only the message code, so the
# router's output is teed into a string and the pin or net is read from there.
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
    set antennas [check_antennas -report_file $::reports/eco_antennas.txt]
    if {$antennas} {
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
        lappend lines [route_line "patch routed" [route_patch $touched patch]]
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
if {$step ne "check"} {
    write_db $out/$::env(TILE_ECO_DB)
}
