# ============================================================================
# floorplan.tcl : cluster die, tile placement, rows and taps
# ============================================================================

set build $::env(CLUSTER_BUILD)
read_db $build/1_synth.odb

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$tech getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Tiles
# ----------------------------------------------------------------------------

set tiles [dict create]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  if {![regexp {^u_tile([0-3])$} [$inst getName] -> index]} {
    error "unexpected block instance [$inst getName]"
  }
  dict set tiles $index $inst
}
if {[dict size $tiles] != 4} {
  error "expected four ope_tile instances, found [dict size $tiles]"
}

set tile_master [[dict get $tiles 0] getMaster]
set tile_width  [expr {double([$tile_master getWidth])  / $dbu}]
set tile_height [expr {double([$tile_master getHeight]) / $dbu}]

# ----------------------------------------------------------------------------
# Die and core
# ----------------------------------------------------------------------------

# Die sizes follow from the tile outline. The side strips and the spine hold
# the link registers and port buffers, the south band the stream and AXI logic.
# The spine is 30 um wide: at 20 um (run cluster-r6) about 940 nets crossed it
# upright beside the lower tiles' ports against about 880 tracks on M3, M5 and
# M7, and the global router sent the rest round the row gap and the edge
# strips on M2 and M3, up to 480 ps of wire on one net.
set site_width  0.054
set row_height  0.270
set edge_strip  4.0
set spine_width 30.0
set south_band  16.0
set row_gap     8.0
set north_strip 2.0
set core_margin 0.540

set die_width  [expr {2 * $edge_strip + 2 * $tile_width + $spine_width}]
set die_height [expr {$south_band + 2 * $tile_height + $row_gap + $north_strip}]
set die_width  [expr {ceil($die_width  / $site_width) * $site_width}]
set die_height [expr {ceil($die_height / $row_height) * $row_height}]

initialize_floorplan \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin \
                   [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]] \
  -site asap7sc7p5t

source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

puts [format "die %.3f x %.3f um, tile %.3f x %.3f um" \
        $die_width $die_height $tile_width $tile_height]

# ----------------------------------------------------------------------------
# Tile placement
# ----------------------------------------------------------------------------

# Even tiles sit in the west column in R0 with their outer edge facing west.
# Odd tiles are mirrored (MY) so that their outer edge faces east.
proc snap {value origin pitch} {
  return [expr {$origin + round(($value - $origin) / $pitch) * $pitch}]
}

set west_x  [snap $edge_strip $core_margin $site_width]
set east_x  [snap [expr {$die_width - $edge_strip - $tile_width}] $core_margin $site_width]
set lower_y [snap $south_band $core_margin $row_height]
set upper_y [snap [expr {$south_band + $tile_height + $row_gap}] $core_margin $row_height]

dict for {index inst} $tiles {
  set column [expr {$index % 2}]
  set row    [expr {$index / 2}]
  set x      [expr {$column == 0 ? $west_x : $east_x}]
  set y      [expr {$row == 0 ? $lower_y : $upper_y}]
  set orient [expr {$column == 0 ? "R0" : "MY"}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
  $inst setPlacementStatus FIRM
  puts [format "%s %s at %.3f %.3f" [$inst getName] $orient $x $y]
}

# A tile outside the die or over another fails the stage.
set die [$block getDieArea]
dict for {index inst} $tiles {
  set box [$inst getBBox]
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] ||
      [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    error "[$inst getName] is outside the die"
  }
  dict for {other_index other} $tiles {
    set other_box [$other getBBox]
    if {$other_index > $index &&
        [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      error "[$inst getName] overlaps [$other getName]"
    }
  }
}

# ----------------------------------------------------------------------------
# Rows, halos and blockages
# ----------------------------------------------------------------------------

set halo_x 1.080
set halo_y 0.540
cut_rows -halo_width_x $halo_x -halo_width_y $halo_y

dict for {index inst} $tiles {
  set box [$inst getBBox]
  create_blockage -region [list \
    [expr {double([$box xMin]) / $dbu - $halo_x}] [expr {double([$box yMin]) / $dbu - $halo_y}] \
    [expr {double([$box xMax]) / $dbu + $halo_x}] [expr {double([$box yMax]) / $dbu + $halo_y}]]
}

# M7 is kept out of a band just inside each tile's side edges. Without it the
# global router counts M7 over the tile in the gcell that straddles the edge,
# and the detailed router drops from an M7 track there onto M6 inside the
# tile's obstruction (run cluster-r7: 11 M6 shorts at x 82.87 to 83.16 um).
set edge_band 0.600
set m7 [[ord::get_db_tech] findLayer M7]
dict for {index inst} $tiles {
  set box [$inst getBBox]
  set band [expr {round($edge_band * $dbu)}]
  foreach {x1 x2} [list [$box xMin] [expr {[$box xMin] + $band}] \
                        [expr {[$box xMax] - $band}] [$box xMax]] {
    odb::dbObstruction_create $block $m7 $x1 [$box yMin] $x2 [$box yMax]
  }
}

# ----------------------------------------------------------------------------
# Taps
# ----------------------------------------------------------------------------

# The top places the tile's own tap master, so that one master ties the
# wells at both levels: a level's well check takes as taps the masters its own
# database places, and with an RVT tap here none of the tile's LVT taps
# counted (1,856 n-wells of the four tile instances read as untied on
# cluster-r18, 0 once both masters count).
set tap_master $::env(CLUSTER_TAP_MASTER)
tapcell -distance 25 -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $halo_x -halo_width_y $halo_y

# The side strips are only about 2.4 um wide, so their taps are the endcaps.
# A row left without either fails the stage.
set tapped [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $tap_master} continue
  lassign [$inst getLocation] x y
  dict lappend tapped $y $x
}
set bare 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set hits 0
  if {[dict exists $tapped [$box yMin]]} {
    foreach x [dict get $tapped [$box yMin]] {
      if {$x >= [$box xMin] && $x < [$box xMax]} { incr hits }
    }
  }
  if {!$hits} { incr bare }
}
if {$bare} {
  error "$bare rows have no tap"
}

# ----------------------------------------------------------------------------
# Scan flops
# ----------------------------------------------------------------------------

source flow/common/scan_insert.tcl
scan::swap scan_en

write_db $build/2_1_floorplan.odb
