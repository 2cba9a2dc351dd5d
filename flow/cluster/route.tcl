# ============================================================================
# route.tcl : cluster global and detailed routing
# ============================================================================

set build   $::env(CLUSTER_BUILD)
set reports $build/reports
set step    $::env(CLUSTER_ROUTE)
file mkdir $reports

# ----------------------------------------------------------------------------
# Libraries and constraints
# ----------------------------------------------------------------------------

set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
define_corners SS FF
foreach corner {SS FF} {
  foreach vt {RVT LVT} {
    foreach lib [lsort [glob $lib_dir/asap7sc7p5t_*_${vt}_${corner}_nldm_2\[0-2\]*.lib*]] {
      read_liberty -corner $corner $lib
    }
  }
  read_liberty -corner $corner $::env(TILE_VIEWS)/ope_tile_$corner.lib
}

read_db $build/[expr {$step eq "global" ? "4_cts.odb" : "5_1_grt.odb"}]
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
# The port budgets count from the register nearest the mean clock arrival
# when the SDC is read, so the clock wires are estimated first.
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $::env(CLUSTER_SDC)
set_propagated_clock [all_clocks]

# scan_en stays free for hold repair on the shift paths, as in the tree stage.
unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports scan_en]
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}

# M8 and M9 carry only the grid, so M7 is the top signal layer. The global
# router leaves no M7 capacity over the tiles when M7 is its top layer (run
# cluster-r6: 315,129 M7 resources, 1,546,669 with the tiles removed), which
# pushed the upper tiles' buses into the spine and round the edge strips on
# M2 and M3. With M8 in its range at no capacity, M7 over the tiles is open
# (839,437) and no net gets an M8 guide; the detailed router stops at M7.
set_routing_layers -signal M2-M8 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
set_global_routing_layer_adjustment M8 1.0

set block [ord::get_db_block]

proc slack_line {label} {
  set line [format "%-22s" $label]
  foreach corner {SS FF} {
    append line [format "  %s setup %7.1f tns %9.1f hold %7.1f tns %9.1f" $corner \
      [sta::worst_slack -scene $corner -max] [sta::total_negative_slack -scene $corner -max] \
      [sta::worst_slack -scene $corner -min] [sta::total_negative_slack -scene $corner -min]]
  }
  puts "route: $line"
  return $line
}

proc write_lines {file title lines} {
  set channel [open $file w]
  puts $channel $title
  foreach line $lines {
    puts $channel $line
  }
  close $channel
}

if {$step eq "global"} {

  # --------------------------------------------------------------------------
  # Global route
  # --------------------------------------------------------------------------

  # The router writes its congestion report only where it finds overflow.
  file delete -force $reports/grt_congestion.rpt $reports/grt_congestion_repair.rpt
  utl::teeStringBegin
  global_route -congestion_report_file $reports/grt_congestion.rpt -verbose
  set route_log [utl::teeStringEnd]
  set table {}
  set keep 0
  foreach line [split $route_log "\n"] {
    if {[string match "*Final congestion report*" $line]} { set keep 1 }
    if {$keep} { lappend table $line }
    if {$keep && [string match "Total *" $line]} { set keep 0 }
    if {[regexp {GRT-0018|GRT-0014} $line]} { lappend table $line }
  }
  write_lines $reports/grt_congestion.txt "Global route usage by layer." $table

  estimate_parasitics -global_routing
  set lines [list [slack_line "global route"]]

  # Repair runs only where the routed estimate is inside its margins, so the
  # tree and the placement stay as built when both corners pass. On
  # cluster-r7 the sign-off extraction read 12 ps less setup slack at SS than
  # this estimate, 43 pins over the slew limit (up to 0.502 ns) where the
  # repair had no slew margin, and flat timing read hold into the tiles 3 ps
  # worse than the tile views; hence 20 ps of setup, 15 ps of hold and 20%
  # of slew. CLUSTER_GRT_REPAIR=0 routes a trial top as it was placed.
  set repair [expr {![info exists ::env(CLUSTER_GRT_REPAIR)] || $::env(CLUSTER_GRT_REPAIR) ne "0"}]
  if {$repair} {
    global_route -start_incremental
    repair_design -slew_margin 20 -cap_margin 10
    if {[sta::worst_slack -max] < 20 || [sta::worst_slack -min] < 15} {
      repair_timing -setup -repair_tns 100 -setup_margin 20
      set before_hold [llength [$block getInsts]]
      if {[catch {repair_timing -hold -hold_margin 15} message]} {
        lappend lines "hold repair stopped: $message"
      }
      lappend lines [format "%-22s %d" "hold buffers" [expr {[llength [$block getInsts]] - $before_hold}]]
    }
    detailed_placement
    global_route -end_incremental -congestion_report_file $reports/grt_congestion_repair.rpt
    global_connect
    estimate_parasitics -global_routing
    lappend lines [slack_line "after repair"]
  }

  # --------------------------------------------------------------------------
  # Antennas
  # --------------------------------------------------------------------------

  repair_antennas -iterations 5 -ratio_margin 30
  global_connect
  set antenna_nets [check_antennas -report_file $reports/grt_antennas.txt]
  lappend lines [format "%-22s %d" "antenna nets" $antenna_nets]
  lappend lines [slack_line "global route, final"]
  write_lines $reports/grt_slack.txt "Both corners in one session, func SDC, global route parasitics (ps)." $lines
  write_db $build/5_1_grt.odb

} else {

  # --------------------------------------------------------------------------
  # Detailed route
  # --------------------------------------------------------------------------

  # The detailed router takes its layers from here: signals stop at M7.
  set_routing_layers -signal M2-M7 -clock M4-M7

  detailed_route -output_drc $reports/route_drc.rpt -output_maze $build/logs/5_2_maze.log \
    -droute_end_iter 64 -verbose 1

  set antenna_nets [check_antennas -report_file $reports/route_antennas.txt]
  if {$antenna_nets} {
    repair_antennas -iterations 5 -ratio_margin 30
    global_connect
    detailed_route -output_drc $reports/route_drc.rpt -output_maze $build/logs/5_2_maze.log \
      -droute_end_iter 64 -verbose 1
    set antenna_nets [check_antennas -report_file $reports/route_antennas.txt]
  }
  # Saved before any report, so that a failed report costs no routing; the
  # router's log gives the wire on each layer.
  write_db $build/5_2_route.odb

  # Markers in the router's report, by type and layer
  set counts {}
  set markers 0
  if {[file exists $reports/route_drc.rpt]} {
    set channel [open $reports/route_drc.rpt]
    set type ""
    while {[gets $channel line] >= 0} {
      if {[regexp {violation type:\s*(.*)$} $line -> type]} {
        incr markers
      } elseif {[regexp {on Layer (\S+)} $line -> layer] && $type ne ""} {
        dict incr counts "$type on $layer"
        set type ""
      }
    }
    close $channel
  }
  set lines [list [format "%-32s %6d" "router violations" $markers]]
  dict for {key count} $counts {
    lappend lines [format "  %-30s %6d" $key $count]
  }
  lappend lines [format "%-32s %6d" "antenna nets" $antenna_nets]

  write_lines $reports/route_drc.txt "Detailed route markers and antennas." $lines
  foreach line $lines {
    puts "route: $line"
  }

  # Routed parasitics are estimated here, before extraction at sign-off.
  if {[catch {estimate_parasitics -global_routing} message]} {
    set slack_lines [list "no estimate: $message"]
  } else {
    set slack_lines [list [slack_line "detailed route"]]
  }
  write_lines $reports/route_slack.txt "Both corners in one session, func SDC, global route estimate on the routed database (ps)." \
    $slack_lines
}
