# ==============================================================================
# pins.tcl : signal pins of ope_tile on its two long edges
# ==============================================================================
set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set die_width  [expr {[$die dx] / double($dbu)}]
set die_height [expr {[$die dy] / double($dbu)}]

# ------------------------------------------------------------------------------
# Tracks
# ------------------------------------------------------------------------------
# Free pin tracks of a horizontal layer, as indices into its track list. Two
# tracks on each side of an M6 supply strap are left out, because a pin one
# track from a 0.288 um strap is closer than the 0.072 um that wide M6 needs.
proc free_tracks {layer_name} {
    global block tech dbu
    set layer  [$tech findLayer $layer_name]
    set tracks [[$block findTrackGrid $layer] getGridY]
    set pitch  [$layer getPitch]
    set blocked {}
    foreach net {VDD VSS} {
        foreach swire [[$block findNet $net] getSWires] {
            foreach box [$swire getWires] {
                if {[$box getTechLayer] eq $layer} {
                    lappend blocked [list [expr {[$box yMin] - 2 * $pitch}] [expr {[$box yMax] + 2 * $pitch}]]
                }
            }
        }
    }
    set free {}
    foreach y $tracks {
        set open 1
        foreach span $blocked {
            if {$y > [lindex $span 0] && $y < [lindex $span 1]} {
                set open 0
                break
            }
        }
        lappend free $open
    }
    return [list $tracks $free]
}

foreach layer {M4 M6} {
    lassign [free_tracks $layer] tracks($layer) free($layer)
}

# Takes the free track nearest to y on the layer, at least two tracks from
# any pin already there, and returns its height in um.
proc claim_track {layer y} {
    global tracks free used dbu
    set target [expr {round($y * $dbu)}]
    set count  [llength $tracks($layer)]
    set best   -1
    set start  [lsearch -sorted -integer -bisect $tracks($layer) $target]
    for {set step 0} {$step < $count} {incr step} {
        foreach index [list [expr {$start - $step}] [expr {$start + $step + 1}]] {
            if {$index < 0 || $index >= $count} continue
            if {![lindex $free($layer) $index]} continue
            if {[info exists used($layer,[expr {$index - 1}])] ||
                [info exists used($layer,$index)] ||
                [info exists used($layer,[expr {$index + 1}])]} continue
            set best $index
            break
        }
        if {$best >= 0} break
    }
    if {$best < 0} {
        error "pins: no free $layer track near $y um"
    }
    set used($layer,$best) 1
    return [expr {[lindex $tracks($layer) $best] / double($dbu)}]
}

set pin_size(M4) {0.240 0.024}
set pin_size(M6) {0.256 0.032}

proc put_pin {name layer edge y} {
    global die_width pin_size
    set x [expr {$edge eq "west" ? 0.0 : $die_width}]
    place_pin -pin_name $name -layer $layer -location [list $x $y] \
        -pin_size $pin_size($layer) -force_to_die_boundary
}

# ------------------------------------------------------------------------------
# Zones
# ------------------------------------------------------------------------------
set bank_low  $die_height
set bank_high 0.0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        set bank_low  [expr {min($bank_low,  [$box yMin] / double($dbu))}]
        set bank_high [expr {max($bank_high, [$box yMax] / double($dbu))}]
    }
}
set third_low  [expr {$die_height / 3.0}]
set third_high [expr {2.0 * $die_height / 3.0}]
set centre     [expr {$die_height / 2.0}]

# ------------------------------------------------------------------------------
# Spine ports and clock
# ------------------------------------------------------------------------------
# Spine ports sit on M4 in the middle third of the inner edge, grouped by
# interface, with core_clk at the centre of the edge.
proc bus_key {name} {
    if {[regexp {^(.*)\[(\d+)\]$} $name -> base bit]} {
        return [list $base $bit]
    }
    return [list $name -1]
}

set groups {result_ stat_ cmd_ load_ cfg_ rst_n scan_}
set spine {}
foreach group $groups {
    set members {}
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        if {[$bterm getSigType] in {POWER GROUND}} continue
        if {[string match ${group}* $name]} {
            lappend members [concat [bus_key $name] [list $name]]
        }
    }
    foreach member [lsort -index 0 [lsort -integer -index 1 $members]] {
        lappend spine [lindex $member 2]
    }
}

set m4_pitch [expr {[[$tech findLayer M4] getPitch] / double($dbu)}]
set slots    [expr {[llength $spine] + 1}]
set spacing  [expr {$m4_pitch * min(4, floor(0.8 * ($third_high - $third_low) / $slots / $m4_pitch))}]
if {$spacing < 3 * $m4_pitch} {
    error "pins: [llength $spine] spine ports do not fit the middle third of the inner edge"
}
put_pin core_clk M4 east [claim_track M4 $centre]
set first [expr {$centre - ($slots - 1) / 2.0 * $spacing}]
set slot 0
foreach name $spine {
    if {$slot == ($slots - 1) / 2} {
        incr slot
    }
    put_pin $name M4 east [claim_track M4 [expr {$first + $slot * $spacing}]]
    incr slot
}
puts [format "pins: %d spine ports on M4 at %.3f um from %.2f to %.2f um" \
    [llength $spine] $spacing $first [expr {$first + ($slots - 1) * $spacing}]]

# ------------------------------------------------------------------------------
# Feedthroughs
# ------------------------------------------------------------------------------
# Both directions are interleaved bit by bit over the full height, each input
# and its registered output at one height on both edges, so every bit runs
# straight across. Over the banks and beside the spine ports only M6 is free.
set bits {}
for {set bit 0} {$bit < 128} {incr bit} {
    lappend bits "data\[$bit\]"
}
lappend bits valid
for {set bit 128} {$bit < 256} {incr bit} {
    lappend bits "data\[$bit\]"
}

set margin 1.0
set count  [expr {2 * [llength $bits]}]
set step   [expr {($die_height - 2 * $margin) / $count}]
set layers {M4 0 M6 0}
for {set slot 0} {$slot < $count} {incr slot} {
    set y   [expr {$margin + ($slot + 0.5) * $step}]
    set bit [lindex $bits [expr {$slot / 2}]]
    if {$slot % 2 == 0} {
        set west outer_in_$bit
        set east inner_out_$bit
    } else {
        set west outer_out_$bit
        set east inner_in_$bit
    }
    set over_banks  [expr {$y > $bank_low - 2 && $y < $bank_high + 2}]
    set beside_spine [expr {$y > $third_low - 1 && $y < $third_high + 1}]
    if {$over_banks || $beside_spine || ($slot / 2) % 2} {
        set layer M6
    } else {
        set layer M4
    }
    set height [claim_track $layer $y]
    put_pin $west $layer west $height
    put_pin $east $layer east $height
    dict incr layers $layer
}
puts [format "pins: %d feedthrough bits at %.3f um, %d on M4 and %d on M6" \
    [llength $bits] [expr {2 * $step}] [expr {[dict get $layers M4] / 2}] [expr {[dict get $layers M6] / 2}]]

# ------------------------------------------------------------------------------
# Check
# ------------------------------------------------------------------------------
set missing {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {[llength [$bterm getBPins]] == 0} {
        lappend missing [$bterm getName]
    }
}
if {[llength $missing]} {
    error "pins: [llength $missing] ports have no pin, first [lindex $missing 0]"
}
