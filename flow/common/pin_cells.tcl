# ==============================================================================
# pin_cells.tcl : each port's first or last cell at its pin
# ==============================================================================
# A Liberty view gives an input pin one capacitance and starts the block's
# arcs from a ramp at the pin. Where a long net runs inside the block from
# the pin to its first cell, the parent's driver sees that net's resistance
# and the first cell sees a slower edge than the ramp, neither of which the
# view carries (Integration notes, section 7.6). With the cell that takes each
# input beside its pin, and the cell that drives each output beside its pin,
# the net behind every pin is a few microns long, its lumped capacitance is
# what the parent's driver sees, and the long wire lies inside the view's
# arcs, where the model carries it.
#
# pin_cells::place moves those cells to their pins after global placement,
# for detailed placement to legalize, and marks each pin's net dont_touch,
# so that no repair later puts a cell between the pin and its cell or
# removes that cell. It returns the report's lines.

namespace eval pin_cells {}

# The single buffer or inverter on a port's net, or "" with the reason.
proc pin_cells::cell_of {bterm} {
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        return [list "" "no net"]
    }
    if {[llength [$net getBTerms]] != 1} {
        return [list "" "net joins [llength [$net getBTerms]] ports"]
    }
    set iterms {}
    foreach iterm [$net getITerms] {
        if {[$iterm getSigType] ni {POWER GROUND}} {
            lappend iterms $iterm
        }
    }
    if {[llength $iterms] != 1} {
        return [list "" "net has [llength $iterms] cell pins"]
    }
    set iterm [lindex $iterms 0]
    set inst  [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {![regexp {^(BUF|INV|HB)} $master]} {
        return [list "" "net reaches $master [$inst getName]"]
    }
    set direction [$bterm getIoType]
    if {($direction eq "INPUT" && ![$iterm isInputSignal]) ||
        ($direction eq "OUTPUT" && ![$iterm isOutputSignal])} {
        return [list "" "net reaches the wrong side of [$inst getName]"]
    }
    return [list $inst ""]
}

# Cell origin nearest the pin's centre with the whole cell inside the core.
proc pin_cells::location {bterm inst} {
    set block  [ord::get_db_block]
    set core   [$block getCoreArea]
    set pin    [$bterm getBBox]
    set master [$inst getMaster]
    set x [expr {([$pin xMin] + [$pin xMax]) / 2 - [$master getWidth] / 2}]
    set y [expr {([$pin yMin] + [$pin yMax]) / 2 - [$master getHeight] / 2}]
    set x [expr {max([$core xMin], min($x, [$core xMax] - [$master getWidth]))}]
    set y [expr {max([$core yMin], min($y, [$core yMax] - [$master getHeight]))}]
    return [list $x $y]
}

# skip: ports left where they are (the clock, whose net the tree builds).
proc pin_cells::place {skip} {
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set moved 0
    set total 0.0
    set longest 0.0
    set longest_port ""
    set left {}
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} continue
        set name [$bterm getName]
        if {$name in $skip} continue
        lassign [cell_of $bterm] inst reason
        if {$inst eq ""} {
            lappend left "$name: $reason"
            continue
        }
        lassign [$inst getLocation] x0 y0
        lassign [location $bterm $inst] x y
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        [$bterm getNet] setDoNotTouch 1
        set distance [expr {(abs($x - $x0) + abs($y - $y0)) / double($dbu)}]
        set total [expr {$total + $distance}]
        if {$distance > $longest} {
            set longest $distance
            set longest_port $name
        }
        incr moved
    }
    set lines [list [format "cells moved to their pins  %6d" $moved] \
                    [format "mean move                  %8.1f um" [expr {$moved ? $total / $moved : 0.0}]] \
                    [format "longest move               %8.1f um (%s)" $longest $longest_port] \
                    [format "ports left                 %6d" [llength $left]]]
    foreach line $left {
        lappend lines "  $line"
    }
    return $lines
}

# After legalization: the distance from each marked pin to its cell, with
# the worst ports. A cell that a later step moved off its pin shows here.
proc pin_cells::report {{count 5}} {
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set spans {}
    foreach bterm [$block getBTerms] {
        set net [$bterm getNet]
        if {$net eq "NULL" || ![$net isDoNotTouch]} continue
        lassign [cell_of $bterm] inst reason
        if {$inst eq ""} {
            lappend spans [list 1e9 "[$bterm getName]: $reason"]
            continue
        }
        set pin  [$bterm getBBox]
        set box  [$inst getBBox]
        set dx [expr {max(0, max([$box xMin] - [$pin xMax], [$pin xMin] - [$box xMax]))}]
        set dy [expr {max(0, max([$box yMin] - [$pin yMax], [$pin yMin] - [$box yMax]))}]
        lappend spans [list [expr {($dx + $dy) / double($dbu)}] "[$bterm getName] [$inst getName]"]
    }
    set spans [lsort -real -decreasing -index 0 $spans]
    set sum 0.0
    foreach span $spans {
        set sum [expr {$sum + min([lindex $span 0], 1e3)}]
    }
    set lines [list [format "pins with their cell marked %5d" [llength $spans]] \
                    [format "mean pin to cell           %8.2f um" [expr {[llength $spans] ? $sum / [llength $spans] : 0.0}]]]
    foreach span [lrange $spans 0 [expr {$count - 1}]] {
        lassign $span distance text
        lappend lines [format "  %8.2f um  %s" $distance $text]
    }
    return $lines
}

# The report above into a file and the log, each line after the stage name.
proc pin_cells::write_report {path stage} {
    set file [open $path w]
    foreach line [report] {
        puts "$stage: $line"
        puts $file $line
    }
    close $file
}
