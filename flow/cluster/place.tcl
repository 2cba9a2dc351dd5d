# ============================================================================
# place.tcl : cluster global placement, repair and detailed placement
# ============================================================================

set build   $::env(CLUSTER_BUILD)
set reports $build/reports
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

read_db $build/2_floorplan.odb

# A constraint that matches nothing is a warning in OpenSTA, so the log of
# read_sdc is searched for it.
utl::teeStringBegin
read_sdc $::env(CLUSTER_SDC)
set sdc_log [utl::teeStringEnd]
if {[regexp -line {^.*not found.*$} $sdc_log unmatched]} {
  error "constraint matches nothing: $unmatched"
}

# scan_en is timed as a live input here, though both sign-off modes hold it
# by case analysis. Its port then gets a buffer and its net a repair tree,
# and the later hold repair sees the shift paths.
unset_case_analysis [get_ports scan_en]
set_input_delay -clock core_clk 0 [get_ports scan_en]
# scan_en only changes between modes, so its own paths need no setup repair.
set_false_path -setup -from [get_ports scan_en]

source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
# M8 stays in the router's range at no capacity, so that M7 over the tiles
# counts (see route.tcl); no signal is routed above M7.
set_routing_layers -signal M2-M8 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
set_global_routing_layer_adjustment M8 1.0

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------

set density 0.60
global_placement -density $density -timing_driven -routability_driven

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

# Chains are stitched in placement order, so that neighbours in a chain are
# neighbours on the die. They follow the timing-driven placement, because the
# usual first placement without ports diverged here (GPL-0305).
source flow/common/scan_insert.tcl
scan::stitch {{core_clk {16 17 18}} {axi_clk {19}}} scan_in scan_out INVx2_ASAP7_75t_L \
  $reports/scan_chains.txt

utl::teeStringBegin
check_setup -verbose
set setup_log [utl::teeStringEnd]
if {[string trim $setup_log] ne ""} {
  error "check_setup is not clean"
}
write_db $build/3_1_global.odb

# ----------------------------------------------------------------------------
# Port buffers
# ----------------------------------------------------------------------------

# Ports are buffered once the chains have taken their scan ports. Each port
# buffer is put beside its pin, because placement would pull it toward its
# loads and leave a long wire on the port's own driver.
buffer_ports
set block [ord::get_db_block]
set core  [$block getCoreArea]
set moved 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [llength [$net getITerms]] != 1} continue
  set inst   [[lindex [$net getITerms] 0] getInst]
  set master [$inst getMaster]
  if {![string match BUF* [$master getName]]} continue
  set pin [$bterm getBBox]
  set x [expr {min(max([$pin xCenter], [$core xMin]), [$core xMax] - [$master getWidth])}]
  set y [expr {min(max([$pin yCenter], [$core yMin]), [$core yMax] - [$master getHeight])}]
  $inst setLocation $x $y
  incr moved
}
puts "port buffers moved to their pins: $moved"
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

repair_design
repair_timing -setup -setup_margin 20
global_connect
write_db $build/3_2_repair.odb

# ----------------------------------------------------------------------------
# Detailed placement
# ----------------------------------------------------------------------------

detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

# Cells added by buffering and repair must have found their supply nets.
set open 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} { incr open }
  }
}
if {$open} {
  error "$open supply pins are not connected"
}

estimate_parasitics -placement
write_db $build/3_place.odb

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

report_checks -scenes SS -path_delay max -group_path_count 10 -fields {slew cap fanout} \
  -digits 1 > $reports/place_paths_SS.txt
report_checks -scenes FF -path_delay min -group_path_count 5 -digits 1 > $reports/place_hold_FF.txt

# Slacks are the worst over both corners.
report_worst_slack -max -digits 1  > $reports/place_summary.txt
report_tns         -max -digits 1 >> $reports/place_summary.txt
report_worst_slack -min -digits 1 >> $reports/place_summary.txt

# Spine utilization counts standard cells over the rows left beside the tiles.
set cells       0
set cell_area   0.0
set spare_cells 0
set spare_area  0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  incr cells
  set cell_area [expr {$cell_area + $area}]
  if {[string match spare_* [$inst getName]]} {
    incr spare_cells
    set spare_area [expr {$spare_area + $area}]
  }
}
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + [ord::dbu_to_microns [$box dx]] * [ord::dbu_to_microns [$box dy]]}]
}
set summary [open $reports/place_summary.txt a]
puts $summary [format "%-20s %10d"        "standard cells"    $cells]
puts $summary [format "%-20s %10.1f um2"   "cell area"         $cell_area]
puts $summary [format "%-20s %10.1f um2"   "row area"          $row_area]
puts $summary [format "%-20s %10.1f %%"    "spine utilization" [expr {100 * $cell_area / $row_area}]]
puts $summary [format "%-20s %10d"        "spare cells"       $spare_cells]
puts $summary [format "%-20s %10.1f um2"   "spare area"        $spare_area]
close $summary

set die  [$block getDieArea]
set area [list 0 0 [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]]
gui::show "gui::set_display_controls Nets/* visible false
  save_image -area {$area} -width 1000 $reports/cluster_placed.png" false

# Congestion is judged on a global route of the placed top, which is not kept.
utl::teeStringBegin
global_route -allow_congestion -congestion_report_file $reports/place_congestion.rpt -verbose
set route_log [utl::teeStringEnd]
set summary [open $reports/groute_congestion.txt w]
set table 0
foreach line [split $route_log "\n"] {
  if {[string match "*Final congestion report*" $line]} { set table 1 }
  if {$table} { puts $summary $line }
  if {$table && [string match "Total *" $line]} break
}
close $summary
estimate_parasitics -global_routing
report_checks -scenes SS -path_delay max -group_path_count 5 -digits 1 > $reports/groute_paths_SS.txt
report_worst_slack -max -digits 1 > $reports/groute_summary.txt
report_tns         -max -digits 1 >> $reports/groute_summary.txt
