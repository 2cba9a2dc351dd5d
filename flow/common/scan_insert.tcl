# ==============================================================================
# scan_insert.tcl : scan flop swap and chain stitching by odb
# ==============================================================================
# scan_replace cannot be used on this kit, so flops are swapped and stitched
# here. Every SDFH/SDFL cell has only a QN output, which inverts the scan data
# at each stage.

namespace eval scan {
    variable band_um 5.4
}

# ------------------------------------------------------------------------------
# Flop masters
# ------------------------------------------------------------------------------
proc scan::twin_name {master} {
    if {[regexp {^DFF([HL])QNx([123])_(ASAP7_75t_[A-Z]+)$} $master -> edge drive flavour]} {
        return SDF${edge}x${drive}_$flavour
    }
    if {[regexp {^(DFF|DHL|DLL|SDF)} $master] && ![string match SDF* $master]} {
        error "scan: $master has no scan twin with the same output polarity"
    }
    return ""
}

proc scan::is_scan_flop {inst} {
    return [string match SDF* [[$inst getMaster] getName]]
}

proc scan::port_net {block name} {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        error "scan: port $name not found"
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    return $net
}

# ------------------------------------------------------------------------------
# Swap
# ------------------------------------------------------------------------------
# Swaps every plain flop for its scan twin with the same name and nets, and
# ties its SE pin to the enable port. SI stays open until stitching.
proc scan::swap {enable_port} {
    set db     [ord::get_db]
    set block  [ord::get_db_block]
    set enable [port_net $block $enable_port]
    set count  0
    foreach inst [$block getInsts] {
        set twin [twin_name [[$inst getMaster] getName]]
        if {$twin eq ""} continue
        set master [$db findMaster $twin]
        if {$master eq "NULL"} {
            error "scan: master $twin is not loaded"
        }
        set name   [$inst getName]
        set status [$inst getPlacementStatus]
        lassign [$inst getLocation] x y
        set orient [$inst getOrient]
        set nets {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
                dict set nets [[$iterm getMTerm] getName] $net
            }
        }
        odb::dbInst_destroy $inst
        set scan [odb::dbInst_create $block $master $name]
        dict for {pin net} $nets {
            [$scan findITerm $pin] connect $net
        }
        [$scan findITerm SE] connect $enable
        if {$status ne "NONE"} {
            $scan setOrient $orient
            $scan setLocation $x $y
            $scan setPlacementStatus $status
        }
        incr count
    }
    puts "scan: swapped $count flops for scan flops"
    return $count
}

# ------------------------------------------------------------------------------
# Clock domain of a flop
# ------------------------------------------------------------------------------
# Walks the clock net back through buffers, inverters and clock gates to the
# port that drives it.
proc scan::clock_port {inst} {
    set iterm [$inst findITerm CLK]
    for {set depth 0} {$depth < 64} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            return ""
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver [$candidate getInst]
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set iterm [$driver findITerm CLK]
        if {$iterm eq "NULL"} {
            set iterm [$driver findITerm A]
        }
        if {$iterm eq "NULL"} {
            return ""
        }
    }
    return ""
}

# ------------------------------------------------------------------------------
# Chain order
# ------------------------------------------------------------------------------
# Orders flops along horizontal bands, alternating direction in each band, so
# that neighbours in a chain are neighbours on the die.
proc scan::serpentine {insts} {
    variable band_um
    set block [ord::get_db_block]
    set band  [expr {round($band_um * [$block getDbUnitsPerMicron])}]
    set keyed {}
    foreach inst $insts {
        lassign [$inst getLocation] x y
        set row [expr {$y / $band}]
        set key [expr {$row % 2 ? -$x : $x}]
        lappend keyed [list $row $key $inst]
    }
    set ordered {}
    foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
        lappend ordered [lindex $item 2]
    }
    return $ordered
}

# ------------------------------------------------------------------------------
# Stitch
# ------------------------------------------------------------------------------
# domains is a list of {clock_port {chain indices}}. Flops of each clock port
# are cut into balanced chains from in_base[i] to out_base[i], so no chain
# crosses a clock domain. A chain of odd length gets an inverter ahead of its
# output, so every chain passes its input to its output unchanged; one of even
# length gets two. Each scan input meets a buffer of its own ahead of the
# first flop, so that no scan port drives or is driven by logic directly (the
# ports' buffers are placed before the chains exist).
proc scan::stitch {domains {in_base scan_in} {out_base scan_out} {inverter INVx2_ASAP7_75t_L} {report ""}} {
    set db    [ord::get_db]
    set block [ord::get_db_block]
    set inverter_master [$db findMaster $inverter]
    if {$inverter_master eq "NULL"} {
        error "scan: master $inverter is not loaded"
    }
    set buffer_name [string map {INVx2 BUFx2} $inverter]
    set buffer_master [$db findMaster $buffer_name]
    if {$buffer_master eq "NULL" || $buffer_name eq $inverter} {
        error "scan: no buffer master to match $inverter"
    }

    set by_clock {}
    foreach inst [$block getInsts] {
        if {![is_scan_flop $inst]} continue
        if {[[$inst findITerm SI] getNet] ne "NULL"} {
            error "scan: [$inst getName] is stitched already"
        }
        dict lappend by_clock [clock_port $inst] $inst
    }
    foreach clock [dict keys $by_clock] {
        if {[lsearch -index 0 $domains $clock] < 0} {
            error "scan: [llength [dict get $by_clock $clock]] scan flops on clock '$clock', which has no chain"
        }
    }

    set lines {}
    foreach domain $domains {
        lassign $domain clock chains
        if {![dict exists $by_clock $clock]} {
            error "scan: no scan flops on clock $clock"
        }
        set flops [serpentine [dict get $by_clock $clock]]
        set total [llength $flops]
        set count [llength $chains]
        set start 0
        for {set index 0} {$index < $count} {incr index} {
            set chain [lindex $chains $index]
            set end   [expr {($index + 1) * $total / $count}]
            set members [lrange $flops $start [expr {$end - 1}]]
            set start $end

            set net [port_net $block "$in_base\[$chain\]"]
            set position 0
            foreach inst $members {
                [$inst findITerm SI] connect $net
                if {$position == 0} {
                    # The resizer places the input's buffer, so that the
                    # timing graph learns of it.
                    set dbu [$block getDbUnitsPerMicron]
                    lassign [$inst getLocation] x y
                    insert_buffer -buffer_cell $buffer_name -net [$net getName] \
                        -load_pins [list "[$inst getName]/SI"] \
                        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
                        -buffer_name "scan_in_buffer_$chain" -net_name "scan_in_chain_$chain"
                }
                set output [$inst findITerm QN]
                set net [$output getNet]
                if {$net eq "NULL"} {
                    set net [odb::dbNet_create $block "scan_chain${chain}_$position"]
                    $output connect $net
                }
                incr position
            }

            # One inverter ends a chain of odd length and two end one of even
            # length. A buffer made here by odb stopped the next repair_design
            # with ORD-2018, where the inverters did not.
            set last [lindex $members end]
            set names [list "scan_out_inverter_$chain"]
            if {[llength $members] % 2 == 0} {
                lappend names "scan_out_inverter_${chain}_b"
            }
            lassign [$last getLocation] x y
            foreach name $names {
                set inverter_inst [odb::dbInst_create $block $inverter_master $name]
                $inverter_inst setLocation $x $y
                $inverter_inst setPlacementStatus PLACED
                [$inverter_inst findITerm A] connect $net
                set net [odb::dbNet_create $block "${name}_out"]
                [$inverter_inst findITerm Y] connect $net
            }

            set out_port [$block findBTerm "$out_base\[$chain\]"]
            if {$out_port eq "NULL"} {
                error "scan: port $out_base\[$chain\] not found"
            }
            # The port's old driver, the RTL's tie cell or a buffer behind it,
            # is kept with its net, because destroying them by odb here left a
            # stale pin in the resizer that stopped the next repair_design
            # with ORD-2018. The net is renamed, so that a written netlist
            # does not join it to the port.
            set old [$out_port getNet]
            $out_port disconnect
            if {$old ne "NULL" && [$old getName] eq [$out_port getName]} {
                $old rename "${out_base}_unused_$chain"
            }
            $out_port connect $net

            set odd [expr {[llength $members] % 2}]
            lappend lines [format "chain %2d  clock %-10s  flops %5d  end inverter %s  first %s  last %s" \
                $chain $clock [llength $members] [expr {$odd ? "yes" : "no"}] \
                [[lindex $members 0] getName] [$last getName]]
        }
    }

    foreach line $lines {
        puts "scan: $line"
    }
    if {$report ne ""} {
        set file [open $report w]
        puts $file "Each scan flop passes the complement of SI to QN, so flop k of a chain"
        puts $file "(counting from 1 at the input) holds the input bit inverted k times."
        foreach line $lines {
            puts $file $line
        }
        close $file
    }
}
