# ============================================================================
# eco.tcl : cluster repair on extracted parasitics after routing
# ============================================================================

set build    $::env(CLUSTER_BUILD)
set reports  $build/reports
set platform $::env(PLATFORM_DIR)
file mkdir $reports

# ----------------------------------------------------------------------------
# Libraries, extraction and constraints
# ----------------------------------------------------------------------------

set lib_dir $platform/lib/NLDM
define_corners SS FF
foreach corner {SS FF} {
  foreach vt {RVT LVT} {
    foreach lib [lsort [glob $lib_dir/asap7sc7p5t_*_${vt}_${corner}_nldm_2\[0-2\]*.lib*]] {
      read_liberty -corner $corner $lib
    }
  }
  read_liberty -corner $corner $::env(TILE_VIEWS)/ope_tile_$corner.lib
}

read_db $build/5_2_route.odb
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set block [ord::get_db_block]

# The estimate at global route read 27 ps more setup slack than sign-off's
# extraction on cluster-r8, so this stage repairs on the extracted routing.
# The SPEF is read before the SDC, because the port budgets count from the
# register nearest the mean clock arrival at the moment the SDC is read, and
# extract_parasitics alone does not annotate the timer. Read after it, as on
# cluster-r9, the register was picked on a tree without wires and arrived
# 14 ps before sign-off's, which read -8.8 ps where this stage read +5.3 ps.
# The SPEF is read again after the SDC, because a load set after the
# parasitics is timed wrongly until they are read again.
proc extract {name} {
  set spef $::build/$name.spef
  extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
  write_spef $spef
  return $spef
}

set spef [extract 5_3_eco_before]
foreach corner {SS FF} {
  read_spef -corner $corner $spef
}
set ::clock_tree_built 1
read_sdc $::env(CLUSTER_SDC)
set_propagated_clock [all_clocks]
foreach corner {SS FF} {
  read_spef -corner $corner $spef
}
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}

proc slack_line {label} {
  set line [format "%-22s" $label]
  foreach corner {SS FF} {
    append line [format "  %s setup %7.1f tns %9.1f hold %7.1f tns %9.1f" $corner \
      [sta::worst_slack -scene $corner -max] [sta::total_negative_slack -scene $corner -max] \
      [sta::worst_slack -scene $corner -min] [sta::total_negative_slack -scene $corner -min]]
  }
  puts "eco: $line"
  return $line
}

proc slew_line {label} {
  set count [sta::max_slew_violation_count]
  set line [format "%-22s %d pins over the slew limit" $label $count]
  puts "eco: $line"
  return $line
}

set lines [list [slack_line "routed, extracted"] [slew_line "routed, extracted"]]

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# Every cell and the pins of every net are noted first, to count what the
# repair changed.
set before_cells [dict create]
foreach inst [$block getInsts] {
  dict set before_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] \
    [$inst getPlacementStatus]]
}
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}
set before_nets [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  dict set before_nets [$net getName] [net_pins $net]
}

set_routing_layers -signal M2-M8 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
set_global_routing_layer_adjustment M8 1.0
global_route -start_incremental

repair_design -slew_margin 20 -cap_margin 10
repair_timing -setup -repair_tns 100 -setup_margin 20
set before_hold [llength [$block getInsts]]
# Against the sign-off extraction of cluster-r18, endpoints under 40 ps
# lost at most 10.9 ps at FF from this extraction (5th percentile 1.4 ps),
# which the rerouting of the stage accounts for; 12 ps covers that.
if {[catch {repair_timing -hold -hold_margin 12} message]} {
  lappend lines "hold repair stopped: $message"
}
lappend lines [format "%-22s %d" "hold buffers" [expr {[llength [$block getInsts]] - $before_hold}]]

# Cells that the repair left alone are locked, so that legalization moves
# only new and resized ones.
set kept {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before_cells $name]} continue
  lassign [dict get $before_cells $name] master location status
  if {[[$inst getMaster] getName] eq $master && $status eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend kept $inst
  }
}
detailed_placement
foreach inst $kept {
  $inst setPlacementStatus PLACED
}
global_connect

# ----------------------------------------------------------------------------
# Changes and wires
# ----------------------------------------------------------------------------

set changed_cells 0
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before_cells $name]} {
    lassign [dict get $before_cells $name] master location
    if {[[$inst getMaster] getName] eq $master && [$inst getLocation] eq $location} continue
  }
  incr changed_cells
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] 1
    }
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set name [$net getName]
  if {![dict exists $before_nets $name] || [dict get $before_nets $name] ne [net_pins $net]} {
    dict set touched $name 1
  }
}
# Every signal wire is taken up, clock nets too, and the router follows the
# new guides. With only the touched nets taken up, or with the clock nets
# kept, the detailed router stopped on broken nets (checkConnectivity, trials
# on cluster-r8).
set wires 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr wires
  }
}
lappend lines [format "%-22s %d" "cells changed" $changed_cells]
lappend lines [format "%-22s %d" "nets touched" [dict size $touched]]
lappend lines [format "%-22s %d" "wires taken up" $wires]
puts "eco: $changed_cells cells changed, [dict size $touched] nets touched, $wires wires taken up"

global_route -end_incremental -congestion_report_file $reports/eco_congestion.rpt

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------

set_routing_layers -signal M2-M7 -clock M4-M7
detailed_route -output_drc $reports/eco_drc.rpt -output_maze $build/logs/5_3_maze.log \
  -droute_end_iter 64 -verbose 1
set antenna_nets [check_antennas -report_file $reports/eco_antennas.txt]
if {$antenna_nets} {
  repair_antennas -iterations 5 -ratio_margin 30
  global_connect
  detailed_route -output_drc $reports/eco_drc.rpt -output_maze $build/logs/5_3_maze.log \
    -droute_end_iter 64 -verbose 1
  set antenna_nets [check_antennas -report_file $reports/eco_antennas.txt]
}
write_db $build/5_3_eco.odb

set markers 0
if {[file exists $reports/eco_drc.rpt]} {
  set channel [open $reports/eco_drc.rpt]
  while {[gets $channel line] >= 0} {
    if {[string match "violation type:*" $line]} {
      incr markers
    }
  }
  close $channel
}
lappend lines [format "%-22s %d" "router violations" $markers]
lappend lines [format "%-22s %d" "antenna nets" $antenna_nets]

# ----------------------------------------------------------------------------
# Result
# ----------------------------------------------------------------------------

set spef [extract 5_3_eco_after]
foreach corner {SS FF} {
  read_spef -corner $corner $spef
}
lappend lines [slack_line "after ECO, extracted"] [slew_line "after ECO, extracted"]

set channel [open $reports/eco_slack.txt w]
puts $channel "Both corners in one session, func SDC, extracted parasitics (ps)."
foreach line $lines {
  puts $channel $line
}
close $channel
