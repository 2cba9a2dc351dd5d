# ============================================================================
# slew.tcl : driver upsizing on slew misses after the ECO route
# ============================================================================

set out      $::env(CLUSTER_ECO_OUT)
set reports  $out/reports
set platform $::env(PLATFORM_DIR)
set_thread_count $::env(CLUSTER_ECO_THREADS)

# ----------------------------------------------------------------------------
# Libraries, extraction and constraints
# ----------------------------------------------------------------------------

# The slow corner alone, where the slew limit binds
suppress_message STA 1212
set lib_dir $platform/lib/NLDM
foreach vt {RVT LVT} {
  foreach lib [lsort [glob $lib_dir/asap7sc7p5t_*_${vt}_SS_nldm_2\[0-2\]*.lib*]] {
    read_liberty $lib
  }
}
read_liberty $::env(CLUSTER_ECO_TILE_VIEWS)/ope_tile_SS.lib

read_db $out/5_3_eco.odb
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set block [ord::get_db_block]

proc slew_misses {name} {
  set spef $::out/$name.spef
  extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
  write_spef $spef
  read_spef $spef
  if {![info exists ::clock_tree_built]} {
    set ::clock_tree_built 1
    read_sdc $::env(CLUSTER_ECO_SDC)
    set_propagated_clock [all_clocks]
    read_spef $spef
  }
  report_check_types -max_slew -violators > $::reports/eco_slew_$name.txt
  set pins {}
  set channel [open $::reports/eco_slew_$name.txt]
  while {[gets $channel line] >= 0} {
    if {[regexp {^(\S+)\s.*\(VIOLATED\)} $line -> pin]} {
      lappend pins $pin
    }
  }
  close $channel
  return [lsort -unique $pins]
}

set misses [slew_misses eco_slew_before]
set lines [list [format "%-22s %d %s" "slew misses, routed" [llength $misses] $misses]]
puts "slew: [lindex $lines 0]"

# ----------------------------------------------------------------------------
# Upsizing
# ----------------------------------------------------------------------------

# The repair before routing sees the nets on global route guides, and two
# nets came out of the detailed router with more wire than their guides gave
# (lane_data[44] at 372 ps against 320 in the trial on the frozen tile).
# Each driver that misses takes the next drive strength of its own cell and
# Vt, and only the nets on the resized cells are routed again.
if {[llength $misses]} {
  set_routing_layers -signal M2-M8 -clock M4-M7
  set_global_routing_layer_adjustment M2-M7 0.25
  set_global_routing_layer_adjustment M8 1.0
  global_route -start_incremental

  set resized {}
  foreach name $misses {
    set inst [get_cells -of_objects [get_pins $name]]
    set master [get_property $inst ref_name]
    if {![regexp {^(.+)x(p?[0-9]+)(_ASAP7_75t_[RL])$} $master -> family drive flavour]} {
      error "no drive strengths known for $master at $name"
    }
    set strength [string map {p 0.} $drive]
    set best ""
    foreach cell [get_lib_cells */${family}x*$flavour] {
      set candidate [get_name $cell]
      if {![regexp "^${family}x(p?\[0-9\]+)$flavour\$" $candidate -> other]} continue
      set other [string map {p 0.} $other]
      if {$other > $strength && ($best eq "" || $other < [lindex $best 1])} {
        set best [list $candidate $other]
      }
    }
    if {$best eq ""} {
      error "no larger cell than $master for $name"
    }
    replace_cell $inst [lindex $best 0]
    lappend resized [sta::sta_to_db_inst $inst]
    lappend lines [format "%-22s %s %s to %s" "resized" [get_full_name $inst] $master [lindex $best 0]]
  }

  # Only the resized cells may move in legalization
  set kept {}
  foreach inst [$block getInsts] {
    if {$inst ni $resized && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend kept $inst
    }
  }
  detailed_placement
  foreach inst $kept {
    $inst setPlacementStatus PLACED
  }
  global_connect

  set nets {}
  foreach inst $resized {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        lappend nets [$net getName]
      }
    }
  }
  lappend lines [format "%-22s %d %s" "wires taken up" [llength $nets] $nets]
  global_route -end_incremental -congestion_report_file $reports/eco_slew_congestion.rpt

  set_routing_layers -signal M2-M7 -clock M4-M7
  detailed_route -output_drc $reports/eco_slew_drc.rpt -output_maze $out/logs/eco_slew_maze.log \
    -droute_end_iter 64 -verbose 1
  write_db $out/5_3_eco.odb

  set markers 0
  if {[file exists $reports/eco_slew_drc.rpt]} {
    set channel [open $reports/eco_slew_drc.rpt]
    while {[gets $channel line] >= 0} {
      if {[string match "violation type:*" $line]} {
        incr markers
      }
    }
    close $channel
  }
  lappend lines [format "%-22s %d" "router violations" $markers]

  set misses [slew_misses eco_slew_after]
  lappend lines [format "%-22s %d %s" "slew misses, after" [llength $misses] $misses]
}

set channel [open $reports/eco_slew.txt w]
puts $channel "Slew at SS, func SDC, extracted parasitics."
foreach line $lines {
  puts "slew: $line"
  puts $channel $line
}
close $channel

if {[llength $misses] || ([info exists markers] && $markers)} {
  error "slew misses or router violations remain after upsizing"
}
