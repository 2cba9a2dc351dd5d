# ==============================================================================
# rewire.tcl : symmetric limit built from spare cells
# ==============================================================================
set out     $::env(TILE_ECO_OUT)
set reports $out/reports
file mkdir $reports

read_db $::env(TILE_METAL_START)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ------------------------------------------------------------------------------
# Gate recipe of one result word
# ------------------------------------------------------------------------------
# Bit 0 of a word w leaves for the FIFO as w[0] | (w[15] & w[14:1] == 0).
# The inputs are the inverted outputs (QN) of the final_data registers, so
# that a pair of clear bits is a NAND2 of two of them. Each line is an output
# name, its function and its inputs; qN is bit N's QN net.
set recipe {
    any_1   nand2 {q1 q2}
    any_2   nand2 {q3 q4}
    any_3   nand2 {q5 q6}
    any_4   nand2 {q7 q8}
    any_5   nand2 {q9 q10}
    any_6   nand2 {q11 q12}
    any_7   nand2 {q13 q14}
    clear_1 nor2  {any_1 any_2}
    clear_2 nor2  {any_3 any_4}
    clear_3 nor2  {any_5 any_6}
    clear_4 nor2  {any_7 q15}
    part_1  nand2 {clear_1 clear_2}
    part_2  nand2 {clear_3 clear_4}
    bit_0   oai21 {part_1 part_2 q0}
}

# ------------------------------------------------------------------------------
# Spare cells for each function
# ------------------------------------------------------------------------------
# A pin takes input N of the function, or the group's tie net (low, high).
# A complex cell with a tied input does the work of a NAND2 or NOR2 where
# no plain one is near. The order is the preference at equal distance.
set cell_options {
    nand2 {
        NAND2x1 {A 0 B 1}
        NAND3x1 {A 0 B 1 C high}
        AOI22x1 {A1 0 A2 1 B1 low B2 low}
        OAI22x1 {A1 0 A2 low B1 1 B2 low}
        AOI21x1 {A1 0 A2 1 B low}
        OAI21x1 {A1 0 A2 low B 1}
    }
    nor2 {
        NOR2x1  {A 0 B 1}
        NOR3x1  {A 0 B 1 C low}
        AOI22x1 {A1 0 A2 high B1 1 B2 high}
        OAI22x1 {A1 0 A2 1 B1 high B2 high}
        AOI21x1 {A1 0 A2 high B 1}
        OAI21x1 {A1 0 A2 1 B high}
    }
    oai21 {
        OAI21x1 {A1 0 A2 1 B 2}
        OAI22x1 {A1 0 A2 1 B1 2 B2 low}
    }
}

# A less preferred cell is taken when it lies this much nearer
set preference_um 2.0

# ------------------------------------------------------------------------------
# Registers and FIFO loads
# ------------------------------------------------------------------------------
set registers {}
foreach inst [$block getInsts] {
    if {[regexp {^u_readout/final_data\\\[(\d+)\\\]} [$inst getName] -> bit]} {
        dict set registers $bit $inst
    }
}
if {[dict size $registers] != 128} {
    error "rewire: [dict size $registers] final_data registers found, 128 expected"
}

proc center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc mean_point {points} {
    set x 0
    set y 0
    foreach point $points {
        lassign $point px py
        set x [expr {$x + $px}]
        set y [expr {$y + $py}]
    }
    return [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
}

# The FIFO's storage muxes read bit 0 of a word from the net that the
# register's inverter drives, which also feeds the register's own hold mux.
# Only the FIFO's pins move to the new bit 0.
proc fifo_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [string match "u_readout/u_result_fifo/*" [[$iterm getInst] getName]]} {
            lappend loads $iterm
        }
    }
    return $loads
}

# ------------------------------------------------------------------------------
# Free spare cells
# ------------------------------------------------------------------------------
set free {}
foreach inst [$block getInsts] {
    if {![regexp {^(spare_\d+_\d+)_} [$inst getName] -> group]} continue
    set stem [regsub {_ASAP7_75t_.*$} [[$inst getMaster] getName] ""]
    if {[string match TIE* $stem]} continue
    set output [$inst findITerm Y]
    if {$output eq "NULL" || [$output getNet] ne "NULL"} continue
    dict set free [$inst getName] [list $stem $group [center $inst]]
}
puts "rewire: [dict size $free] free spare cells"

proc take_spare {function point} {
    global free cell_options preference_um dbu
    set options [dict get $cell_options $function]
    set stems   [dict keys $options]
    set best ""
    dict for {name entry} $free {
        lassign $entry stem group location
        set rank [lsearch -exact $stems $stem]
        if {$rank < 0} continue
        lassign $location x y
        lassign $point px py
        set distance [expr {double(abs($x - $px) + abs($y - $py)) / $dbu}]
        set cost [expr {$distance + $rank * $preference_um}]
        if {$best eq "" || $cost < [lindex $best 0]} {
            set best [list $cost $name $stem $group $distance]
        }
    }
    if {$best eq ""} {
        error "rewire: no free spare cell left for a $function"
    }
    lassign $best cost name stem group distance
    dict unset free $name
    return [list $name $stem $group $distance [dict get $options $stem]]
}

# ------------------------------------------------------------------------------
# Rewiring
# ------------------------------------------------------------------------------
# Spare cells and their tie nets are dont_touch, and odb connects no pin of
# such an object, so each is released for its change and held again after.
proc connect {iterm net} {
    set inst [$iterm getInst]
    $inst setDoNotTouch 0
    $net setDoNotTouch 0
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        $old setDoNotTouch 0
        $iterm disconnect
        lappend ::touched [$old getName]
    }
    $iterm connect $net
    lappend ::touched [$net getName]
}

set touched {}
set used {}
set table {}
for {set word 0} {$word < 8} {incr word} {
    set sources {}
    for {set bit 0} {$bit < 16} {incr bit} {
        set register [dict get $registers [expr {16 * $word + $bit}]]
        set qn [[$register findITerm QN] getNet]
        if {$qn eq "NULL"} {
            error "rewire: [$register getName] has no QN net"
        }
        dict set sources q$bit [list $qn [center $register]]
    }

    set old_bit [$block findNet "u_readout/final_data\\\[[expr {16 * $word}]\\\]"]
    if {$old_bit eq "NULL"} {
        error "rewire: net of final_data bit [expr {16 * $word}] not found"
    }
    set loads [fifo_loads $old_bit]
    if {![llength $loads]} {
        error "rewire: no FIFO load on [$old_bit getName]"
    }

    foreach {output function inputs} $recipe {
        set points {}
        set nets {}
        foreach input $inputs {
            lassign [dict get $sources $input] net point
            lappend nets $net
            lappend points $point
        }
        if {$output eq "bit_0"} {
            foreach iterm $loads {
                lappend points [center [$iterm getInst]]
            }
        }
        lassign [take_spare $function [mean_point $points]] name stem group distance pins
        set inst [$block findInst $name]

        set net_name "u_readout/symmetric_${word}_$output"
        set net [odb::dbNet_create $block $net_name]
        foreach {pin role} $pins {
            set iterm [$inst findITerm $pin]
            if {$role eq "low" || $role eq "high"} {
                set tie [$block findNet ${group}_$role]
                if {$tie eq "NULL"} {
                    error "rewire: tie net ${group}_$role not found"
                }
                connect $iterm $tie
            } else {
                connect $iterm [lindex $nets $role]
            }
        }
        connect [$inst findITerm Y] $net
        $inst setDoNotTouch 1
        lappend used $inst
        dict set sources $output [list $net [center $inst]]
        lappend table [format "%4d  %-8s %-6s %-22s %-8s %6.1f" $word $output $function $name $stem $distance]
    }

    # FIFO pins of bit 0
    set bit_net [lindex [dict get $sources bit_0] 0]
    foreach iterm $loads {
        connect $iterm $bit_net
    }
    lappend table [format "%4d  %-8s moved %d FIFO pins from %s" $word bit_0 [llength $loads] [$old_bit getName]]

    # A net left with its driver alone gets no route guide and stops the
    # detailed router (DRT-0222), so it is removed and the driver's output
    # left open, as a spare cell's is.
    set readers 0
    foreach iterm [$old_bit getITerms] {
        if {[$iterm isInputSignal]} {
            incr readers
        }
    }
    if {!$readers} {
        set driver [lindex [$old_bit getITerms] 0]
        lappend table [format "%4d  %-8s %s left open" $word bit_0 [[$driver getInst] getName]]
        odb::dbNet_destroy $old_bit
    }
}

# Tie nets that lost pins stay dont_touch
foreach name [lsort -unique $touched] {
    if {[regexp {^spare_\d+_\d+_(low|high)$} $name]} {
        [$block findNet $name] setDoNotTouch 1
    }
}

# ------------------------------------------------------------------------------
# Outputs
# ------------------------------------------------------------------------------
set kept {}
foreach name [lsort -unique $touched] {
    if {[$block findNet $name] ne "NULL"} {
        lappend kept $name
    }
}
set touched $kept
set channel [open $reports/eco_nets.txt w]
puts -nonewline $channel [join $touched \n]
close $channel

set kinds {}
foreach inst $used {
    dict incr kinds [[$inst getMaster] getName]
}
set channel [open $reports/metal_cells.txt w]
puts $channel [format "%4s  %-8s %-6s %-22s %-8s %6s" word output gate spare cell um]
foreach line $table {
    puts $channel $line
}
puts $channel ""
dict for {master count} $kinds {
    puts $channel [format "%-24s %4d" $master $count]
}
close $channel

set summary [list [format "%-28s %5d" "spare cells used" [llength $used]] \
                 [format "%-28s %5d" "nets touched" [llength $touched]]]
dict for {master count} $kinds {
    lappend summary [format "  %-26s %5d" $master $count]
}
set channel [open $reports/eco_rewire.txt w]
puts $channel [join $summary \n]
close $channel
foreach line $summary {
    puts "rewire: $line"
}
write_db $out/eco_1_rewire.odb
