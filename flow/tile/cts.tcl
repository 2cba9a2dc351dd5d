# ==============================================================================
# cts.tcl : clock tree and post-tree repair of ope_tile
# ==============================================================================
set out      $::env(TILE_OUT)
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
read_db $out/3_3_place.odb
source $platform/setRC.tcl
# The platform's clock wire is 51 ohm/um, where the tree is routed on M5
# at 19.
set_wire_rc -clock -layer M5
read_sdc $root/constraints/ope_tile_flow.sdc
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4* SDFL*}
set flavour [string map {VT ""} [lindex $::env(TILE_VT) 0]]
set start_cells [llength [$block getInsts]]

# ------------------------------------------------------------------------------
# Bank clock pins
# ------------------------------------------------------------------------------
# The tree builder puts macro clock pins on a macro tree of their own, which
# clocks the banks well before the registers. The bank clock pins are taken
# off the clock before the tree is built and hung on the register tree after.
set bank_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set iterm [$inst findITerm clk]
    lappend bank_pins $iterm
    $iterm disconnect
}
puts "cts: [llength $bank_pins] bank clock pins held off the tree"

# ------------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------------
# Clock pins must stay under 60 ps of slew at TT. The tree is built to 45 ps
# at SS, which leaves that with margin.
set_max_transition 45 -clock_path [all_clocks]
set buffers [lmap size {4 8 12} {format BUFx%d_ASAP7_75t_%s $size $flavour}]
clock_tree_synthesis -root_buf [lindex $buffers end] -buf_list $buffers \
    -sink_clustering_enable -repair_clock_nets
set_propagated_clock [all_clocks]

# ------------------------------------------------------------------------------
# Banks onto the register tree
# ------------------------------------------------------------------------------
# A bank clock pin loads as much as forty flops, so each bank gets a buffer
# of its own beside the pin. The buffer is fed from the branch above the
# nearest leaf buffer of the ungated tree, which matches the bank's arrival
# to the registers around it without slowing that leaf. Leaves behind a
# clock gate are left out, because their clock stops with the gate.
proc behind_gate {inst} {
    while {[string match BUF* [[$inst getMaster] getName]]} {
        set driver [[[$inst findITerm A] getNet] getFirstOutput]
        if {$driver eq "NULL"} {
            return 0
        }
        set inst [$driver getInst]
    }
    return [string match ICG* [[$inst getMaster] getName]]
}

set leaves {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" && ![string match clknet* [$net getName]]} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]] || [behind_gate $inst]} continue
    set sinks 0
    foreach iterm [$net getITerms] {
        if {[string match SDF* [[[$iterm getInst] getMaster] getName]]} {
            incr sinks
        }
    }
    if {$sinks} {
        lappend leaves [list $inst {*}[$inst getLocation]]
    }
}
if {![llength $leaves]} {
    error "cts: no leaf buffer of the register tree found"
}

proc bank_index {inst} {
    return [lindex [regexp -all -inline {\d+} [$inst getName]] end]
}
set bank_master [[ord::get_db] findMaster [lindex $buffers 1]]
foreach iterm $bank_pins {
    lassign [$iterm getAvgXY] found x y
    set best ""
    set distance 0
    foreach leaf $leaves {
        lassign $leaf inst leaf_x leaf_y
        set span [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$best eq "" || $span < $distance} {
            set best $inst
            set distance $span
        }
    }
    set branch [[$best findITerm A] getNet]
    set bank   [$iterm getInst]
    set name   clkbuf_bank[bank_index $bank]
    set buffer [odb::dbInst_create $block $bank_master $name]
    set net    [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $branch
    [$buffer findITerm Y] connect $net
    $iterm connect $net
    set box [$bank getBBox]
    set side [expr {abs($x - [$box xMin]) < abs($x - [$box xMax]) ? -1 : 1}]
    $buffer setLocation [expr {$x + $side * round(2.5 * $dbu)}] $y
    $buffer setPlacementStatus PLACED
    puts [format "cts: bank %s clock from %s through %s, leaf buffer %.1f um away" \
        [$bank getName] [$branch getName] $name [expr {$distance / double($dbu)}]]
}
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Port registers
# ------------------------------------------------------------------------------
# The registers on port paths are brought into one window, so that the top
# can balance its own port registers to a single tile insertion. A trim
# buffer adds about 30 ps at SS, so the window is +-14 ps, placed under the
# latest port register because registers are only ever delayed.
source $root/flow/common/clock_trim.tcl
set port_inputs  [get_ports * -filter "direction == input"]
set port_inputs  [lsearch -all -inline -not -regexp [lmap port $port_inputs {get_full_name $port}] {^(core_clk|scan_en)$}]
set port_registers [trim_port_registers [get_ports $port_inputs] [get_ports * -filter "direction == output"]]
set trim_window 14.0
set trim_target [expr {[lindex [trim_spread $port_registers] 2] - $trim_window}]
set trim_lines [trim_clock_arrivals "port registers" $port_registers $trim_target $trim_window \
    [[ord::get_db] findMaster [format BUFx2_ASAP7_75t_%s $flavour]]]
lappend trim_lines [format "mean over all registers %.1f ps" [trim_mean_arrival core_clk]]
set file [open $reports/cts_trim.txt w]
puts $file "Late rising arrival at SS, placement parasitics (ps)."
foreach line $trim_lines {
    puts $file $line
}
close $file

# ------------------------------------------------------------------------------
# Scan chains along the tree
# ------------------------------------------------------------------------------
source $root/flow/common/scan_insert.tcl
source $root/flow/common/scan_reorder.tcl
scan::reorder {0 1 2 3} scan_in scan_out $reports/scan_reorder.txt

report_clock_skew -digits 1 > $reports/cts_skew_before_repair.txt
write_db $out/4_1_tree.odb

# ------------------------------------------------------------------------------
# Constraints after the tree
# ------------------------------------------------------------------------------
# Port budgets now count from the tree's mean arrival. The flow SDC is read,
# which leaves scan_en free, so the shift paths get hold repair too.
set ::clock_tree_built 1
read_sdc $root/constraints/ope_tile_flow.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------
proc slack_line {label} {
    set line [format "%-24s setup %7.1f  tns %9.1f  hold %7.1f  tns %9.1f" $label \
        [sta::time_sta_ui [sta::worst_slack_cmd max]] \
        [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
        [sta::time_sta_ui [sta::worst_slack_cmd min]] \
        [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]
    puts "cts: $line"
    return $line
}

set lines [list [slack_line "tree, before repair"]]
repair_design
repair_timing -setup -repair_tns 100 -setup_margin 10
lappend lines [slack_line "after setup repair"]
set before_hold [llength [$block getInsts]]
# The kit's hold delay cells are barred with every xp cell but freed for a
# first pass, which keeps the setup margin. A link input then takes one
# HB4xp67 instead of three or four BUFx2. The second pass, on BUFx2 as
# before, takes what the first could not place.
set delay_cells {HB*xp67_ASAP7_75t_L HB*xp67_ASAP7_75t_R}
unset_dont_use $delay_cells
repair_timing -hold -hold_margin 10 -setup_margin 10
set_dont_use $delay_cells
repair_timing -hold -hold_margin 10
set hold_buffers [expr {[llength [$block getInsts]] - $before_hold}]
lappend lines [slack_line "after hold repair"]

# ------------------------------------------------------------------------------
# Detailed placement
# ------------------------------------------------------------------------------
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
source $root/flow/common/pin_cells.tcl
pin_cells::write_report $reports/cts_pin_cells.txt cts
estimate_parasitics -placement
lappend lines [slack_line "legalized"]

set clock_buffers 0
foreach inst [$block getInsts] {
    if {[string match clkbuf* [$inst getName]]} {
        incr clock_buffers
    }
}
lappend lines "clock buffers            $clock_buffers"
lappend lines "hold buffers             $hold_buffers"
lappend lines "cells added              [expr {[llength [$block getInsts]] - $start_cells}]"
set file [open $reports/cts_repair.txt w]
puts $file "Both corners in one session, flow SDC, placement parasitics (ps)."
foreach line $lines {
    puts $file $line
}
close $file
report_clock_skew -digits 1 > $reports/cts_skew.txt

write_db $out/4_cts.odb
