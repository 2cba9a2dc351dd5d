# ============================================================================
# eco.tcl : repair round of the frozen top on the ECO tile
# ============================================================================

set out      $::env(CLUSTER_ECO_OUT)
set reports  $out/reports
set platform $::env(PLATFORM_DIR)
file mkdir $reports $out/logs
set_thread_count $::env(CLUSTER_ECO_THREADS)

# ----------------------------------------------------------------------------
# Libraries, extraction and constraints
# ----------------------------------------------------------------------------

suppress_message STA 1212
set lib_dir $platform/lib/NLDM
define_corners SS FF
foreach corner {SS FF} {
  foreach vt {RVT LVT} {
    foreach lib [lsort [glob $lib_dir/asap7sc7p5t_*_${vt}_${corner}_nldm_2\[0-2\]*.lib*]] {
      read_liberty -corner $corner $lib
    }
  }
  read_liberty -corner $corner $::env(CLUSTER_ECO_TILE_VIEWS)/ope_tile_$corner.lib
}

# The frozen top's routed database before fill
read_db $::env(CLUSTER_ECO_START)
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set block [ord::get_db_block]

# The SPEF is read before the SDC, because the port budgets count from the
# register nearest the mean clock arrival when the SDC is read, and again
# after it, because a load set after the parasitics is timed wrongly until
# they are read again.
proc extract {name} {
  set spef $::out/$name.spef
  extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
  write_spef $spef
  return $spef
}

set spef [extract eco_before]
foreach corner {SS FF} {
  read_spef -corner $corner $spef
}
set ::clock_tree_built 1
read_sdc $::env(CLUSTER_ECO_SDC)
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
  set line [format "%-22s %d pins over the slew limit" $label [sta::max_slew_violation_count]]
  puts "eco: $line"
  return $line
}

set lines [list [slack_line "frozen, extracted"] [slew_line "frozen, extracted"]]

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# Cells and net pins before the repair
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

# Every signal wire is taken up before the repair, where the frozen repair
# stage takes them up after it. The global router routes no net that still
# has wires, so with the wires kept the repair stopped on the first net it
# changed (RSZ-0074, a route to 1 of 29 pins); the guides stored after the
# frozen repair stage also miss pins on 213 nets (EST-0026). Taking up the
# wires drops the parasitics, so the extraction is read once more, and the
# repair times every net it leaves alone on it.
set wires 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr wires
  }
}
set_routing_layers -signal M2-M8 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
set_global_routing_layer_adjustment M8 1.0
global_route -congestion_report_file $reports/eco_congestion_start.rpt
global_route -start_incremental
foreach corner {SS FF} {
  read_spef -corner $corner $spef
}
lappend lines [slack_line "wires taken up"]

# Slew and load keep the frozen repair stage's margins, because the new
# routing lengthens some nets (lane_data[44] went from 283 to 372 ps of slew
# against 320 in a trial without them). Drivers still over the limit once
# routed take their LVT twin in the next step. Setup and hold take smaller
# margins than that stage, to keep the change small. The new routing moved
# hold by about 10 ps at FF in that stage's trials, hence the hold margin.
repair_design -slew_margin 20 -cap_margin 10
repair_timing -setup -repair_tns 100 -setup_margin 5
set before_hold [llength [$block getInsts]]
if {[catch {repair_timing -hold -hold_margin 10} message]} {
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
lappend lines [format "%-22s %d" "cells changed" $changed_cells]
lappend lines [format "%-22s %d" "nets touched" [dict size $touched]]
lappend lines [format "%-22s %d" "wires taken up" $wires]
puts "eco: $changed_cells cells changed, [dict size $touched] nets touched, $wires wires taken up"

global_route -end_incremental -congestion_report_file $reports/eco_congestion.rpt

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------

set_routing_layers -signal M2-M7 -clock M4-M7
detailed_route -output_drc $reports/eco_drc.rpt -output_maze $out/logs/eco_maze.log \
  -droute_end_iter 64 -verbose 1
set antenna_nets [check_antennas -report_file $reports/eco_antennas.txt]
if {$antenna_nets} {
  repair_antennas -iterations 5 -ratio_margin 30
  global_connect
  detailed_route -output_drc $reports/eco_drc.rpt -output_maze $out/logs/eco_maze.log \
    -droute_end_iter 64 -verbose 1
  set antenna_nets [check_antennas -report_file $reports/eco_antennas.txt]
}
write_db $out/5_3_eco.odb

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

set spef [extract eco_after]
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

if {$markers} {
  error "$markers router violations after the ECO round"
}
