# ==============================================================================
# clock_trim.tcl : clock arrival trim at port registers
# ==============================================================================
# Sourced once the tree is built, the clocks propagated and placement
# parasitics estimated. Arrivals are the late rising edge of the slow corner.

# ------------------------------------------------------------------------------
# Port registers
# ------------------------------------------------------------------------------
# Register clock pins in the fanout of the given inputs and in the fanin of
# the given outputs, whatever the pins are (ports or pins of a block).
# Macros are left out.
proc trim_port_registers {inputs outputs} {
    set block [ord::get_db_block]
    set clock_of [dict create]
    foreach pin [all_registers -clock_pins] {
        dict set clock_of [get_full_name [get_cells -of_objects $pin]] $pin
    }
    set found [dict create]
    set pins {}
    foreach input $inputs {
        lappend pins {*}[get_fanout -from $input -endpoints_only -flat]
    }
    foreach output $outputs {
        lappend pins {*}[get_fanin -to $output -startpoints_only -flat]
    }
    foreach pin $pins {
        if {[get_property $pin is_port]} continue
        set cell [get_full_name [get_cells -of_objects $pin]]
        set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
        if {$inst eq "NULL" || [[$inst getMaster] isBlock]} continue
        if {![dict exists $clock_of $cell]} continue
        dict set found $cell [dict get $clock_of $cell]
    }
    return [dict values $found]
}

# The same found by walking the nets through combinational cells, for the
# pins of a hardened block, where get_fanin crashed (signal 11 in
# findFaninPins) once the tree was built.
proc trim_walk {pin direction depth clock_of found_name} {
    upvar 1 $found_name found
    if {$depth > 12} return
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} return
    set side [expr {$direction eq "back" ? "output" : "input"}]
    foreach next [get_pins -quiet -of_objects $net -filter "direction == $side"] {
        set cell [get_cells -of_objects $next]
        set name [get_full_name $cell]
        if {[dict exists $clock_of $name]} {
            dict set found $name [dict get $clock_of $name]
            continue
        }
        set inst [sta::sta_to_db_inst $cell]
        if {$inst eq "NULL" || [[$inst getMaster] isBlock]} continue
        set other [expr {$direction eq "back" ? "input" : "output"}]
        foreach pin [get_pins -of_objects $cell -filter "direction == $other"] {
            trim_walk $pin $direction [expr {$depth + 1}] $clock_of found
        }
    }
}

proc trim_block_registers {inputs outputs} {
    set clock_of [dict create]
    foreach pin [all_registers -clock_pins] {
        dict set clock_of [get_full_name [get_cells -of_objects $pin]] $pin
    }
    set found [dict create]
    foreach pin $inputs {
        trim_walk $pin back 0 $clock_of found
    }
    foreach pin $outputs {
        trim_walk $pin forward 0 $clock_of found
    }
    return [dict values $found]
}

proc trim_arrival {pin} {
    return [get_property $pin arrival_max_rise]
}

proc trim_iterm {pin} {
    return [sta::sta_to_db_pin $pin]
}

# Mean over every register of the clock, macros left out
proc trim_mean_arrival {clock} {
    set block [ord::get_db_block]
    set times {}
    foreach pin [all_registers -clock $clock -clock_pins] {
        set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
        if {$inst eq "NULL" || [[$inst getMaster] isBlock]} continue
        set time [trim_arrival $pin]
        if {![string is double -strict $time] || abs($time) > 1e6} continue
        lappend times $time
    }
    return [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}

proc trim_spread {pins} {
    set times [lmap pin $pins {trim_arrival $pin}]
    return [list [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] \
                 [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
}

# ------------------------------------------------------------------------------
# Trim
# ------------------------------------------------------------------------------
# A register that arrives early gets buffers in front of its clock pin,
# shared by the registers on its net that need the same number. Registers
# are never moved to another net: moved up the tree, they loaded the upper
# nets so much that every register behind them came later, and moved to a
# nearby leaf net they changed its delay as much as they gained. The window
# is therefore placed under the latest register, and must be at least half a
# buffer wide.
proc trim_new_buffer {master x y input} {
    set block [ord::get_db_block]
    set name  [format clk_trim_%d $::trim_count]
    incr ::trim_count
    set inst  [odb::dbInst_create $block $master $name]
    set net   [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    [$inst findITerm A] connect $input
    [$inst findITerm Y] connect $net
    $inst setLocation [expr {round($x)}] [expr {round($y)}]
    $inst setPlacementStatus PLACED
    return $net
}

proc trim_centre {iterms} {
    set x 0.0
    set y 0.0
    foreach iterm $iterms {
        lassign [$iterm getAvgXY] ok pin_x pin_y
        set x [expr {$x + $pin_x / [llength $iterms]}]
        set y [expr {$y + $pin_y / [llength $iterms]}]
    }
    return [list $x $y]
}

proc trim_pass {pins target window master step} {
    set early [dict create]
    set padded {}
    foreach pin $pins {
        set time [trim_arrival $pin]
        if {$time >= $target - $window} continue
        set iterm [trim_iterm $pin]
        set count [expr {max(1, int(round(($target - $time) / $step)))}]
        dict lappend early [list [[$iterm getNet] getName] $count] $iterm
        lappend padded [list $pin $time $count]
    }

    set block [ord::get_db_block]
    set added 0
    dict for {key iterms} $early {
        lassign $key net_name count
        lassign [trim_centre $iterms] x y
        set net [$block findNet $net_name]
        for {set index 0} {$index < $count} {incr index} {
            set net [trim_new_buffer $master $x $y $net]
            incr added
        }
        foreach iterm $iterms {
            $iterm disconnect
            $iterm connect $net
        }
    }
    return [list $added $padded]
}

# Brings every pin into target +- window, in passes with parasitics estimated
# again after each. The first pass takes a buffer as 25 ps, later ones the
# delay that the pass before measured.
proc trim_clock_arrivals {label pins target window master {passes 4}} {
    set ::trim_count [expr {[info exists ::trim_count] ? $::trim_count : 0}]
    set lines {}
    lassign [trim_spread $pins] mean least most
    lappend lines [format "%-20s %5d registers  mean %6.1f  least %6.1f  most %6.1f  target %6.1f +- %.1f" \
        "$label before" [llength $pins] $mean $least $most $target $window]
    set step 25.0
    for {set pass 1} {$pass <= $passes} {incr pass} {
        lassign [trim_pass $pins $target $window $master $step] added padded
        if {$added == 0} break
        estimate_parasitics -placement
        set gained 0.0
        set count 0
        foreach item $padded {
            lassign $item pin time number
            set gained [expr {$gained + [trim_arrival $pin] - $time}]
            incr count $number
        }
        set step [expr {max(5.0, $gained / $count)}]
        lassign [trim_spread $pins] mean least most
        lappend lines [format "%-20s %5d buffers  %5.1f ps each  mean %6.1f  least %6.1f  most %6.1f" \
            "$label pass $pass" $added $step $mean $least $most]
    }
    foreach line $lines {
        puts "trim: $line"
    }
    return $lines
}
