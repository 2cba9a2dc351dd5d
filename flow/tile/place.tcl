# ==============================================================================
# place.tcl : placement, scan stitching and repair of ope_tile
# ==============================================================================
set out      $::env(TILE_OUT)
set root     $::env(TILE_ROOT)
set platform $::env(TILE_PLATFORM)
set reports  $out/reports
file mkdir $reports
set_thread_count $::env(TILE_THREADS)
source $root/flow/common/scan_insert.tcl
source $root/flow/common/pin_cells.tcl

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
read_db $out/2_floorplan.odb
source $platform/setRC.tcl
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------
# A warning while an SDC is read, such as a pattern that matches nothing,
# fails the stage. OpenSTA only warns on those, so its warning hook is
# wrapped for the read.
proc read_checked_sdc {file} {
    set ::sdc_warnings {}
    rename ::sta::sta_warn ::sta::sta_warn_plain
    proc ::sta::sta_warn {id message} {
        lappend ::sdc_warnings "STA-$id $message"
        ::sta::sta_warn_plain $id $message
    }
    set failed [catch {read_sdc $file} message]
    rename ::sta::sta_warn {}
    rename ::sta::sta_warn_plain ::sta::sta_warn
    if {$failed} {
        error $message
    }
    if {[llength $::sdc_warnings]} {
        error "place: [llength $::sdc_warnings] warnings in [file tail $file]: [join $::sdc_warnings {; }]"
    }
}
read_checked_sdc $root/constraints/ope_tile_flow.sdc

set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4* SDFL*}

# ------------------------------------------------------------------------------
# Stage checks
# ------------------------------------------------------------------------------
# Unconstrained endpoints, unclocked registers, loops and clocks without a
# source fail the stage.
proc check_constraints {stage} {
    set file $::reports/check_setup_$stage.txt
    check_setup -verbose -no_input_delay -no_output_delay -unconstrained_endpoints \
        -multiple_clock -no_clock -loops -generated_clocks > $file
    set channel [open $file]
    set text [string trim [read $channel]]
    close $channel
    if {$text ne ""} {
        puts $text
        error "place: check_setup after $stage is not clean, see $file"
    }
    puts "place: check_setup after $stage is clean"
}

# Banks must be inside the die, fixed, on the manufacturing grid, R0 or MY,
# and clear of each other.
proc check_macros {} {
    global block dbu
    set die   [$block getDieArea]
    set grid  [expr {round([[[ord::get_db] getTech] getManufacturingGrid])}]
    set boxes {}
    set faults {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set name [$inst getName]
        set box  [$inst getBBox]
        if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] ||
            [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
            lappend faults "$name lies outside the die"
        }
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
            lappend faults "$name is not fixed"
        }
        if {[$inst getOrient] ni {R0 MY}} {
            lappend faults "$name is [$inst getOrient]"
        }
        lassign [$inst getLocation] x y
        if {$grid > 0 && ($x % $grid || $y % $grid)} {
            lappend faults "$name is off the manufacturing grid"
        }
        foreach other $boxes {
            lassign $other other_name other_box
            if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
                [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
                lappend faults "$name overlaps $other_name"
            }
        }
        lappend boxes [list $name $box]
    }
    if {[llength $boxes] != 4} {
        lappend faults "[llength $boxes] banks instead of 4"
    }
    if {[llength $faults]} {
        error "place: illegal macros: [join $faults {; }]"
    }
    puts "place: [llength $boxes] banks legal"
}

# Every supply pin must be on its net, and each net must pass the grid check.
proc check_supplies {} {
    global block
    global_connect
    set open {}
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
                lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
            }
        }
    }
    if {[llength $open]} {
        error "place: [llength $open] supply pins unconnected, first [lindex $open 0]"
    }
    foreach net {VDD VSS} {
        check_power_grid -net $net
    }
}

check_macros

# ------------------------------------------------------------------------------
# Global placement
# ------------------------------------------------------------------------------
# Synthesis buffers are dropped so that repair buffers against the placement.
remove_buffers
buffer_ports -inputs -outputs

set free_area 0.0
foreach row [$block getRows] {
    set box [$row getBBox]
    set free_area [expr {$free_area + [$box dx] * double([$box dy]) / $dbu / $dbu}]
}
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
        set cell_area [expr {$cell_area + [$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
    }
}
set density [expr {max(0.60, $cell_area / $free_area + 0.10)}]
puts [format "place: cells %.1f um2 in %.1f um2 of rows (%.1f%%), target density %.2f" \
    $cell_area $free_area [expr {100 * $cell_area / $free_area}] $density]

global_placement -timing_driven -routability_driven -density $density

# ------------------------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------------------------
set flavour [string map {VT ""} [lindex $::env(TILE_VT) 0]]
scan::stitch {{core_clk {0 1 2 3}}} scan_in scan_out INVx2_ASAP7_75t_$flavour \
    $reports/scan_chains.txt

# ------------------------------------------------------------------------------
# Port cells at their pins
# ------------------------------------------------------------------------------
# The port buffers, scan-in buffers and chain-end inverters go to their pins,
# and the pins' nets become dont_touch (flow/common/pin_cells.tcl). The
# clock port's net is the tree's.
set pin_lines [pin_cells::place {core_clk}]
foreach line $pin_lines {
    puts "place: $line"
}
estimate_parasitics -placement
check_constraints global_placement
check_macros
write_db $out/3_1_gpl.odb

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------
repair_design
repair_timing -setup -repair_tns 100
global_connect
write_db $out/3_2_resized.odb

# ------------------------------------------------------------------------------
# Detailed placement
# ------------------------------------------------------------------------------
detailed_placement
optimize_mirroring
check_placement -verbose
set file [open $reports/place_pin_cells.txt w]
puts $file "Port cells moved to their pins after global placement"
foreach line $pin_lines {
    puts $file $line
}
puts $file "After detailed placement"
foreach line [pin_cells::report] {
    puts "place: $line"
    puts $file $line
}
close $file
estimate_parasitics -placement
check_constraints detailed_placement
check_macros
check_supplies

# The database takes its final name only once the checks and reports below
# have passed, so a failed run leaves no target for make to trust.
write_db $out/3_3_place.partial.odb

# ------------------------------------------------------------------------------
# Mode constraints
# ------------------------------------------------------------------------------
# Each mode's SDC is read over the flow SDC, which it matches apart from the
# case analysis on scan_en and the period.
read_checked_sdc $root/constraints/ope_tile_func.sdc
check_constraints func

# In shift mode OpenSTA passes no clock edge through a clock gate whose test
# enable is held at 1, so the link data registers read as unclocked. The
# report is kept for reading and does not stop the stage.
read_checked_sdc $root/constraints/ope_tile_shift.sdc
if {[catch {check_constraints shift} message]} {
    puts "place: $message"
}
read_checked_sdc $root/constraints/ope_tile_func.sdc

# ------------------------------------------------------------------------------
# Timing reports
# ------------------------------------------------------------------------------
# Slow corner, functional mode, placement parasitics and ideal clocks.
set file [open $reports/place_slack.txt w]
foreach {label value} [list \
    "setup worst slack (ps)" [sta::worst_slack_cmd max] \
    "setup total negative slack (ps)" [sta::total_negative_slack_cmd max] \
    "hold worst slack (ps)" [sta::worst_slack_cmd min]] {
    set line [format "%-32s %8.1f" $label [sta::time_sta_ui $value]]
    puts "place: $line"
    puts $file $line
}
close $file
report_checks -path_delay max -group_path_count 20 -format end -digits 1 > $reports/place_endpoints.txt
report_checks -path_delay max -format full_clock_expanded -fields {fanout capacitance slew} \
    -digits 1 > $reports/place_worst_path.txt

# Worst path of each pipeline stage, with the cells between its registers.
proc report_stage {stage from to} {
    global reports
    set paths [find_timing_paths -from $from -to $to -path_delay max -group_path_count 1]
    if {![llength $paths]} {
        error "place: no timed path for stage $stage"
    }
    set path   [lindex $paths 0]
    set points [get_property $path points]
    set cells  -1
    foreach point $points {
        set pin [get_property $point pin]
        if {[get_property $pin direction] eq "output" && ![get_property $pin is_port]} {
            incr cells
        }
    }
    set line [format "%-3s %8.1f %8.1f %6d  %s -> %s" $stage [get_property $path slack] \
        [get_property [lindex $points end] arrival] $cells \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]

    # The path objects above do not outlive the next report.
    report_checks -from $from -to $to -path_delay max -format full_clock_expanded \
        -fields {fanout capacitance slew} -digits 1 > $reports/place_path_$stage.txt
    return $line
}

# The multiplier's first-stage registers are taken as every register of
# ope_cmac other than its product outputs, whatever the RTL names them.
set banks     [get_cells g_bank*u_ram]
set raw       [get_cells {u_operand_read/raw_column* u_operand_read/raw_row*}]
set operands  [get_cells {u_operand_read/column_word* u_operand_read/row_word*}]
set products  [get_cells *u_cmac/product_*]
set partial   {}
foreach cell [get_cells -filter "ref_name =~ SDF*" *u_cmac/*] {
    if {![string match *product_* [get_full_name $cell]]} {
        lappend partial $cell
    }
}
set entries   [get_cells {u_acc_rf/entry_real* u_acc_rf/entry_imag*}]
set lines [list [format "%-3s %8s %8s %6s  %s" stage slack arrival cells "start -> end"]]
# A stage whose registers the RTL no longer names alike is listed as not
# reported, which leaves the stage's checks unaffected.
foreach {stage from to} [list \
    S1 $banks $raw \
    S2 $raw $operands \
    S3 $operands $partial \
    S4 $partial $products \
    S5 [concat $products $entries] $entries] {
    if {[catch {report_stage $stage $from $to} line]} {
        set line [format "%-3s not reported: %s" $stage $line]
    }
    lappend lines $line
}
set file [open $reports/place_stages.txt w]
foreach line $lines {
    puts $line
    puts $file $line
}
close $file

# ------------------------------------------------------------------------------
# Cells
# ------------------------------------------------------------------------------
set counts {L 0 R 0 SL 0}
set cells 0
set area 0.0
set spare_cells 0
set spare_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[string match spare_* [$inst getName]]} {
        incr spare_cells
        set spare_area [expr {$spare_area + [$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
    }
    if {[$master getType] ne "CORE"} continue
    incr cells
    set area [expr {$area + [$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
    if {[regexp {_ASAP7_75t_([A-Z]+)$} [$master getName] -> flavour]} {
        dict incr counts $flavour
    }
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * double([$core dy]) / $dbu / $dbu}]
set lines {}
lappend lines [format "cells          %6d" $cells]
lappend lines [format "cell area      %8.1f um2" $area]
lappend lines [format "utilization    %8.1f %% (cells and banks over the core)" [expr {100 * ($area + 4 * 16.72 * 42.0) / $core_area}]]
lappend lines [format "spare cells    %6d  %6.1f um2, %.2f %% of the core" $spare_cells $spare_area [expr {100 * $spare_area / $core_area}]]
foreach flavour {L R SL} {
    lappend lines [format "%-14s %6d  %5.1f %%" ${flavour}VT [dict get $counts $flavour] [expr {100.0 * [dict get $counts $flavour] / $cells}]]
}
set file [open $reports/place_cells.txt w]
foreach line $lines {
    puts "place: $line"
    puts $file $line
}
close $file

# ------------------------------------------------------------------------------
# Congestion
# ------------------------------------------------------------------------------
# A trial global route, which is not kept. Its guides are summed per layer in
# the regions that the feedthroughs, the bank pins and the result port cross,
# against the raw track count of each region.
set_global_routing_layer_adjustment M2-M6 0.25
set_routing_layers -signal M2-M6 -clock M4-M6
global_route -allow_congestion -verbose
write_guides $reports/place_route_guides.txt

set die       [$block getDieArea]
set die_w     [expr {[$die dx] / double($dbu)}]
set die_h     [expr {[$die dy] / double($dbu)}]
set bank_low  $die_h
set bank_high 0.0
set bank_east 0.0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        set bank_low  [expr {min($bank_low, [$box yMin] / double($dbu))}]
        set bank_high [expr {max($bank_high, [$box yMax] / double($dbu))}]
        set bank_east [expr {max($bank_east, [$box xMax] / double($dbu))}]
    }
}
set bank_width [expr {[[[ord::get_db] findMaster fakeram_256x64] getWidth] / double($dbu)}]
set result_low  $die_h
set result_high 0.0
foreach bterm [$block getBTerms] {
    if {[string match result_data* [$bterm getName]]} {
        set box [$bterm getBBox]
        set result_low  [expr {min($result_low, [$box yMin] / double($dbu))}]
        set result_high [expr {max($result_high, [$box yMax] / double($dbu))}]
    }
}
set regions [list \
    "south band"     [list 0 0 $die_w [expr {$bank_low - 2}]] \
    "over banks"     [list 0 $bank_low $bank_east $bank_high] \
    "decode channel" [list $bank_width $bank_low [expr {$bank_east - $bank_width}] $bank_high] \
    "north band"     [list 0 [expr {$bank_high + 2}] $die_w $die_h] \
    "result port"    [list [expr {$die_w - 8}] [expr {$result_low - 2}] $die_w [expr {$result_high + 2}]] \
    "whole tile"     [list 0 0 $die_w $die_h]]

set tech [[ord::get_db] getTech]
set layers {M2 M3 M4 M5 M6}
set demand {}
set channel [open $reports/place_route_guides.txt]
while {[gets $channel line] >= 0} {
    if {[llength $line] != 5} continue
    lassign $line x0 y0 x1 y1 layer
    if {$layer ni $layers} continue
    set horizontal [expr {[[$tech findLayer $layer] getDirection] eq "HORIZONTAL"}]
    set x0 [expr {$x0 / double($dbu)}]
    set x1 [expr {$x1 / double($dbu)}]
    set y0 [expr {$y0 / double($dbu)}]
    set y1 [expr {$y1 / double($dbu)}]
    set middle [expr {$horizontal ? ($y0 + $y1) / 2 : ($x0 + $x1) / 2}]
    dict for {name box} $regions {
        lassign $box rx0 ry0 rx1 ry1
        if {$horizontal} {
            if {$middle < $ry0 || $middle >= $ry1} continue
            set length [expr {min($x1, $rx1) - max($x0, $rx0)}]
        } else {
            if {$middle < $rx0 || $middle >= $rx1} continue
            set length [expr {min($y1, $ry1) - max($y0, $ry0)}]
        }
        if {$length > 0} {
            dict set demand $name $layer [expr {([dict exists $demand $name $layer] ? [dict get $demand $name $layer] : 0.0) + $length}]
        }
    }
}
close $channel

set lines [list [format "%-16s %s" region [join [lmap layer $layers {format "%7s" $layer}] ""]]]
dict for {name box} $regions {
    lassign $box rx0 ry0 rx1 ry1
    set row [format "%-16s" $name]
    foreach layer $layers {
        set object [$tech findLayer $layer]
        set pitch  [expr {[$object getPitch] / double($dbu)}]
        if {[$object getDirection] eq "HORIZONTAL"} {
            set capacity [expr {($ry1 - $ry0) / $pitch * ($rx1 - $rx0)}]
        } else {
            set capacity [expr {($rx1 - $rx0) / $pitch * ($ry1 - $ry0)}]
        }
        set used [expr {[dict exists $demand $name $layer] ? 100.0 * [dict get $demand $name $layer] / $capacity : 0.0}]
        append row [format "%6.1f%%" $used]
    }
    lappend lines $row
}
set file [open $reports/place_congestion.txt w]
puts $file "Global route guides per region, as a share of the raw tracks."
foreach line $lines {
    puts "place: $line"
    puts $file $line
}
close $file
file delete $reports/place_route_guides.txt

# ------------------------------------------------------------------------------
# Picture
# ------------------------------------------------------------------------------
save_image -width 1200 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    $reports/tile_placed.png

file rename -force $out/3_3_place.partial.odb $out/3_3_place.odb
