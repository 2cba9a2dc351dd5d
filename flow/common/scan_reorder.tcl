# ==============================================================================
# scan_reorder.tcl : scan chains reordered along the clock tree
# ==============================================================================
# Needs scan::serpentine and scan::is_scan_flop from scan_insert.tcl.

# ------------------------------------------------------------------------------
# Reorder on the clock tree
# ------------------------------------------------------------------------------
# Chains cut at placement join flops on different branches of the tree, whose
# skew the hold repair then pads. Once the tree is built, each chain keeps its
# flops and its length but is ordered along the tree: leaf by leaf, the leaves
# in depth-first order with the branches of each node taken in serpentine
# order, and the flops of a leaf in serpentine order. The scan-in buffer and
# the inverter that drives the scan-out pin stay at their pins
# (pin_cells.tcl); the first of two end inverters follows the new last flop,
# and the caller legalizes.

# Clock drivers from the port down to the flop's own leaf.
proc scan::clock_path {inst} {
    set path {}
    set iterm [$inst findITerm CLK]
    for {set depth 0} {$depth < 64} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL" || [llength [$net getBTerms]]} break
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} break
        set inst [$driver getInst]
        set path [linsert $path 0 $inst]
        set iterm [$inst findITerm CLK]
        if {$iterm eq "NULL"} {
            set iterm [$inst findITerm A]
        }
        if {$iterm eq "NULL"} break
    }
    return $path
}

# Flops whose SI the net reaches through buffers only.
proc scan::si_loads {net {depth 0}} {
    set found {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[is_scan_flop $inst] && [[$iterm getMTerm] getName] eq "SI"} {
            lappend found $inst
        } elseif {$depth < 8 && [string match BUF* [[$inst getMaster] getName]]} {
            set out [[$inst findITerm Y] getNet]
            if {$out ne "NULL"} {
                lappend found {*}[si_loads $out [expr {$depth + 1}]]
            }
        }
    }
    return $found
}

# Buffers left driving nothing once their SI loads have moved.
proc scan::drop_dead_buffers {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {![string match BUF* [[$inst getMaster] getName]]} continue
        set out [[$inst findITerm Y] getNet]
        if {$out eq "NULL"} continue
        drop_dead_buffers $out
        if {[llength [$out getITerms]] == 1 && ![llength [$out getBTerms]]} {
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $out
        }
    }
}

proc scan::reorder {chains {in_base scan_in} {out_base scan_out} {report ""}} {
    set block [ord::get_db_block]

    # Serpentine rank of every clock driver and scan flop
    set drivers {}
    set flops {}
    foreach inst [$block getInsts] {
        if {[is_scan_flop $inst]} {
            lappend flops $inst
        }
    }
    set paths {}
    foreach inst $flops {
        set path [clock_path $inst]
        dict set paths $inst $path
        foreach driver $path {
            dict set drivers $driver 1
        }
    }
    set rank {}
    set position 0
    foreach inst [serpentine [concat [dict keys $drivers] $flops]] {
        dict set rank $inst [incr position]
    }

    set lines {}
    set crossings_before 0
    set crossings_after 0
    foreach chain $chains {
        # Members in their present order
        set members {}
        set next [si_loads [[$block findBTerm "$in_base\[$chain\]"] getNet]]
        while {[llength $next] == 1} {
            set inst [lindex $next 0]
            if {[lsearch -exact $members $inst] >= 0} {
                error "scan: chain $chain loops at [$inst getName]"
            }
            lappend members $inst
            set next [si_loads [[$inst findITerm QN] getNet]]
        }
        if {[llength $next] > 1} {
            error "scan: chain $chain forks after [[lindex $members end] getName]"
        }
        if {![llength $members]} {
            error "scan: chain $chain reaches no flop"
        }
        set in_net [[[lindex $members 0] findITerm SI] getNet]
        set inverter [$block findInst "scan_out_inverter_$chain"]
        set last_net [[$inverter findITerm A] getNet]
        if {$last_net ne [[[lindex $members end] findITerm QN] getNet]} {
            error "scan: chain $chain does not end at scan_out_inverter_$chain"
        }

        # Order along the tree
        set keyed {}
        foreach inst $members {
            set key {}
            foreach driver [dict get $paths $inst] {
                lappend key [format %08d [dict get $rank $driver]]
            }
            lappend key [format %08d [dict get $rank $inst]]
            lappend keyed [list [join $key .] $inst]
        }
        set ordered [lmap item [lsort -index 0 $keyed] {lindex $item 1}]
        foreach list [list $members $ordered] counter {crossings_before crossings_after} {
            set previous ""
            foreach inst $list {
                set leaf [lindex [dict get $paths $inst] end]
                if {$previous ne "" && $leaf ne $previous} {
                    incr $counter
                }
                set previous $leaf
            }
        }

        # Restitch
        foreach inst $members {
            [$inst findITerm SI] disconnect
        }
        [$inverter findITerm A] disconnect
        set net $in_net
        foreach inst $ordered {
            [$inst findITerm SI] connect $net
            set net [[$inst findITerm QN] getNet]
        }
        [$inverter findITerm A] connect $net
        foreach inst $members {
            drop_dead_buffers [[$inst findITerm QN] getNet]
        }
        drop_dead_buffers $in_net

        # The cells at the pins stay; an inverter that drives another
        # follows the new last flop.
        lassign [[lindex $ordered end] getLocation] x y
        if {[$block findInst "scan_out_inverter_${chain}_b"] ne "NULL"} {
            $inverter setLocation $x $y
        }
        lappend lines [format "chain %2d  flops %5d  first %s  last %s" $chain [llength $ordered] \
            [[lindex $ordered 0] getName] [[lindex $ordered end] getName]]
    }
    lappend lines "leaf changes along the chains: $crossings_before before, $crossings_after after"
    foreach line $lines {
        puts "scan: $line"
    }
    if {$report ne ""} {
        set file [open $report w]
        foreach line $lines {
            puts $file $line
        }
        close $file
    }
    return $crossings_after
}
