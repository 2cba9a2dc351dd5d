# ==============================================================================
# spares.tcl : spare-cell groups on a regular grid
# ==============================================================================

namespace eval spares {
    # Logic cells of one group, with the tie cell that holds their inputs
    variable group {
        INVx1    6 low
        INVx2    1 low
        BUFx2    1 low
        NAND2x1  2 high
        NAND3x1  1 high
        NOR2x1   1 low
        NOR3x1   1 low
        AOI21x1  2 low
        AOI22x1  1 low
        OAI21x1  1 high
        OAI22x1  1 high
        XOR2x1   1 low
        XNOR2x1  1 low
    }
    # Rows of a group, at most this wide and this many rows from the grid
    # point's row
    variable row_width_um 2.7
    variable row_reach    4
}

# ------------------------------------------------------------------------------
# Obstacles
# ------------------------------------------------------------------------------
# Macros with their halos and placement blockages keep a grid point from
# having a group. They and every other placed instance, such as a tap, are
# obstacles to the cells. The synthesized cells are still unplaced when the
# groups go in.
proc spares::keepouts {block} {
    set boxes {}
    foreach inst [$block getInsts] {
        if {![$inst isPlaced] || ![[$inst getMaster] isBlock]} continue
        set box  [$inst getBBox]
        set halo [$inst getHalo]
        if {$halo eq "NULL"} {
            lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        } else {
            lappend boxes [list [expr {[$box xMin] - [$halo xMin]}] [expr {[$box yMin] - [$halo yMin]}] \
                               [expr {[$box xMax] + [$halo xMax]}] [expr {[$box yMax] + [$halo yMax]}]]
        }
    }
    foreach blockage [$block getBlockages] {
        set box [$blockage getBBox]
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    return $boxes
}

# Blocked spans of each row height
proc spares::obstacles {block row_heights keepouts} {
    set boxes $keepouts
    foreach inst [$block getInsts] {
        if {![$inst isPlaced] || [[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }

    set blocked {}
    foreach box $boxes {
        lassign $box x0 y0 x1 y1
        dict for {y height} $row_heights {
            if {$y < $y1 && $y + $height > $y0} {
                dict lappend blocked $y [list $x0 $x1]
            }
        }
    }
    return $blocked
}

# Free spans of the rows at one height, each as {x0 x1 site origin orient}
proc spares::free_spans {rows blocked y} {
    set spans {}
    foreach row [dict get $rows $y] {
        lassign $row x0 x1 site origin orient
        set cuts {}
        if {[dict exists $blocked $y]} {
            set cuts [lsort -integer -index 0 [dict get $blocked $y]]
        }
        set start $x0
        foreach cut $cuts {
            lassign $cut low high
            if {$high <= $start || $low >= $x1} continue
            if {$low > $start} {
                lappend spans [list $start $low $site $origin $orient]
            }
            set start [expr {max($start, $high)}]
        }
        if {$start < $x1} {
            lappend spans [list $start $x1 $site $origin $orient]
        }
    }
    return $spans
}

# ------------------------------------------------------------------------------
# Place one group
# ------------------------------------------------------------------------------
# Cells fill the row at the grid point first and then the rows above and
# below in turn, each row at most row_width_um wide and centred on the point.
proc spares::place_group {block rows blocked row_ys cells x y} {
    variable row_width_um
    variable row_reach
    set dbu   [$block getDbUnitsPerMicron]
    set limit [expr {round($row_width_um * $dbu)}]

    set index [lsearch -exact -sorted -integer $row_ys $y]
    set order [list $index]
    for {set step 1} {$step <= $row_reach} {incr step} {
        lappend order [expr {$index + $step}] [expr {$index - $step}]
    }

    set start_blocked $blocked
    set placed {}
    set pending $cells
    foreach position $order {
        if {![llength $pending]} break
        if {$position < 0 || $position >= [llength $row_ys]} continue
        set row_y [lindex $row_ys $position]
        set best ""
        foreach span [free_spans $rows $blocked $row_y] {
            lassign $span x0 x1
            set distance [expr {$x < $x0 ? $x0 - $x : ($x > $x1 ? $x - $x1 : 0)}]
            if {$best eq "" || $distance < [lindex $best 0]} {
                set best [list $distance $span]
            }
        }
        if {$best eq "" || [lindex $best 0] > $limit} continue
        lassign [lindex $best 1] x0 x1 site origin orient

        set width 0
        set taken {}
        foreach cell $pending {
            set cell_width [[lindex $cell 1] getWidth]
            if {$width + $cell_width > min($limit, $x1 - $x0)} break
            lappend taken $cell
            incr width $cell_width
        }
        if {![llength $taken]} continue

        set start [expr {min(max($x - $width / 2, $x0), $x1 - $width)}]
        set start [expr {$origin + $site * int(ceil(double($start - $origin) / $site))}]
        if {$start + $width > $x1} {
            set start [expr {$origin + $site * (($x1 - $width - $origin) / $site)}]
        }
        if {$start < $x0} continue

        foreach cell $taken {
            lassign $cell name master
            set inst [odb::dbInst_create $block $master $name]
            $inst setOrient $orient
            $inst setLocation $start $row_y
            $inst setPlacementStatus FIRM
            lappend placed $inst
            dict lappend blocked $row_y [list $start [expr {$start + [$master getWidth]}]]
            incr start [$master getWidth]
        }
        set pending [lrange $pending [llength $taken] end]
    }
    if {[llength $pending]} {
        foreach inst $placed {
            odb::dbInst_destroy $inst
        }
        return [list {} $start_blocked]
    }
    return [list $placed $blocked]
}

# ------------------------------------------------------------------------------
# Groups over the standard-cell area
# ------------------------------------------------------------------------------
# The grid is centred on the core. A point that lies in no row, or on a
# macro, its halo or a blockage, gets no group.
proc spares::insert {pitch_x pitch_y flavour report} {
    variable group
    set db    [ord::get_db]
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]

    # Rows by height
    set rows {}
    set row_heights {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        set site [[$row getSite] getWidth]
        lassign [$row getOrigin] origin
        dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] $site $origin [$row getOrient]]
        dict set row_heights [$box yMin] [$box dy]
    }
    set row_ys   [lsort -integer [dict keys $rows]]
    set keepouts [keepouts $block]
    set blocked  [obstacles $block $row_heights $keepouts]

    # Masters
    set masters {}
    foreach stem [concat TIELOx1 TIEHIx1 [lmap {stem count tie} $group {set stem}]] {
        set master [$db findMaster ${stem}_ASAP7_75t_$flavour]
        if {$master eq "NULL"} {
            error "spares: master ${stem}_ASAP7_75t_$flavour is not loaded"
        }
        dict set masters $stem $master
    }
    set cells {}
    foreach {stem count tie} $group {
        for {set n 1} {$n <= $count} {incr n} {
            lappend cells [list [string tolower $stem]_$n [dict get $masters $stem] $tie]
        }
    }

    # Grid
    set core    [$block getCoreArea]
    set x_low   [$core xMin]
    set x_high  [$core xMax]
    set y_low   [$core yMin]
    set y_high  [$core yMax]
    set pitch_x [expr {round($pitch_x * $dbu)}]
    set pitch_y [expr {round($pitch_y * $dbu)}]
    set columns [expr {int(ceil(double($x_high - $x_low) / $pitch_x))}]
    set lines   [expr {int(ceil(double($y_high - $y_low) / $pitch_y))}]
    set first_x [expr {$x_low + ($x_high - $x_low - ($columns - 1) * $pitch_x) / 2}]
    set first_y [expr {$y_low + ($y_high - $y_low - ($lines - 1) * $pitch_y) / 2}]

    set groups 0
    set held {}
    set skipped 0
    set count 0
    set area 0
    set report_lines {}
    for {set column 0} {$column < $columns} {incr column} {
        for {set line 0} {$line < $lines} {incr line} {
            set x [expr {$first_x + $column * $pitch_x}]
            set y [expr {$first_y + $line * $pitch_y}]

            # Row under the grid point
            set row_y ""
            foreach candidate $row_ys {
                if {$candidate <= $y && $y < $candidate + [dict get $row_heights $candidate]} {
                    set row_y $candidate
                    break
                }
            }
            if {$row_y eq ""} continue
            set inside 0
            foreach row [dict get $rows $row_y] {
                lassign $row x0 x1
                if {$x0 <= $x && $x < $x1} {
                    set inside 1
                }
            }
            foreach box $keepouts {
                lassign $box x0 y0 x1 y1
                if {$x0 <= $x && $x < $x1 && $y0 <= $y && $y < $y1} {
                    set inside 0
                }
            }
            if {!$inside} continue

            set name spare_${column}_$line
            set members {}
            foreach {suffix stem} {tielo TIELOx1 tiehi TIEHIx1} {
                lappend members [list ${name}_$suffix [dict get $masters $stem] ""]
            }
            foreach cell $cells {
                lassign $cell stem master tie
                lappend members [list ${name}_$stem $master $tie]
            }
            lassign [place_group $block $rows $blocked $row_ys $members $x $row_y] placed blocked
            if {![llength $placed]} {
                incr skipped
                puts "spares: no room for $name at [format {%.2f %.2f} [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]"
                continue
            }

            # Inputs tied within the group
            set nets {}
            foreach {tie suffix pin} {low tielo L high tiehi H} {
                set net [odb::dbNet_create $block ${name}_$tie]
                [[$block findInst ${name}_$suffix] findITerm $pin] connect $net
                dict set nets $tie $net
            }
            foreach member [lrange $members 2 end] {
                lassign $member cell_name master tie
                set inst [$block findInst $cell_name]
                foreach iterm [$inst getITerms] {
                    if {[$iterm isInputSignal]} {
                        $iterm connect [dict get $nets $tie]
                    }
                }
            }

            lappend held {*}$placed {*}[dict values $nets]
            incr groups
            foreach inst $placed {
                set master [$inst getMaster]
                incr count
                set area [expr {$area + [$master getWidth] * [$master getHeight]}]
            }
            lappend report_lines [format "%-14s %8.2f %8.2f %4d" $name \
                [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [llength $placed]]
        }
    }

    # dont_touch goes on last, because odb connects no pin of a dont_touch
    # instance or net, supply pins included, and global_connect skips them
    # without a message.
    global_connect
    foreach object $held {
        $object setDoNotTouch 1
    }

    set area_um2  [expr {double($area) / $dbu / $dbu}]
    set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
    set summary [format "spares: %d groups on a %.2f x %.2f um grid, %d cells, %.1f um2, %.2f%% of the core" \
        $groups [expr {double($pitch_x) / $dbu}] [expr {double($pitch_y) / $dbu}] $count $area_um2 \
        [expr {100 * $area_um2 / $core_area}]]
    puts $summary
    if {$skipped} {
        puts "spares: $skipped grid points without room"
    }

    set file [open $report w]
    puts $file $summary
    puts $file [format "%-14s %8s %8s %4s" group x_um y_um cells]
    foreach line $report_lines {
        puts $file $line
    }
    close $file
    return $groups
}
