# ============================================================================
# pins.tcl : cluster port placement on the west, east and south edges
# ============================================================================

set build $::env(CLUSTER_BUILD)
read_db $build/2_1_floorplan.odb

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$tech getDbUnitsPerMicron]
set die   [$block getDieArea]
set die_width  [expr {double([$die xMax]) / $dbu}]
set pin_depth  0.300

proc layer_width {name} {
  return [expr {double([[[ord::get_db_tech] findLayer $name] getWidth]) / [[ord::get_db_tech] getDbUnitsPerMicron]}]
}

# ----------------------------------------------------------------------------
# Link ports
# ----------------------------------------------------------------------------

# Every west_* and east_* port connects straight to an outer pin of a tile.
# Its pin goes on the die edge beside that tile, at the height and on the layer
# of the tile pin, so each link bit runs straight into its tile.
set link_count 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {![string match west_* $name] && ![string match east_* $name]} continue
  set tile_pin ""
  foreach iterm [[$bterm getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} { set tile_pin $iterm }
  }
  if {$tile_pin eq ""} {
    error "link port $name does not reach a tile pin"
  }
  set tile_box [[$tile_pin getInst] getBBox]
  set on_west  [expr {[$tile_box xMin] < [$die xMax] / 2}]
  if {$on_west != [string match west_* $name]} {
    error "link port $name reaches [[$tile_pin getInst] getName] on the other side"
  }
  set shape [lindex [[lindex [[$tile_pin getMTerm] getMPins] 0] getGeometry] 0]
  set layer [[$shape getTechLayer] getName]
  set box   [$tile_pin getBBox]
  set y     [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  set x     [expr {$on_west ? $pin_depth / 2 : $die_width - $pin_depth / 2}]
  place_pin -pin_name $name -layer $layer -location [list $x $y] \
    -pin_size [list $pin_depth [layer_width $layer]]
  incr link_count
}
puts "link pins placed: $link_count"

# ----------------------------------------------------------------------------
# South ports
# ----------------------------------------------------------------------------

# South ports are ordered from west to east by the tile they serve: lanes and
# result halves of the west tiles, then the control ports around the clocks at
# the spine centre, then the east tiles. Slots alternate between M5 and M7.
proc bits {name width} {
  set names {}
  for {set bit 0} {$bit < $width} {incr bit} { lappend names "$name\[$bit\]" }
  return $names
}

proc bit_range {name low high} {
  set names {}
  for {set bit $low} {$bit <= $high} {incr bit} { lappend names "$name\[$bit\]" }
  return $names
}

set west_group [concat \
  [bit_range load_data 0 63] [bit_range load_data 128 191] \
  [bit_range result_data 0 127]]

set control_west [concat \
  load_valid load_ready result_valid result_last result_ready \
  [bit_range scan_in 0 9] [bit_range scan_out 0 9] \
  s_axi_awvalid s_axi_awready [bits s_axi_awaddr 12] [bits s_axi_awprot 3] \
  s_axi_wvalid s_axi_wready [bits s_axi_wdata 32] [bits s_axi_wstrb 4] \
  s_axi_bvalid s_axi_bready [bits s_axi_bresp 2] \
  core_rst_n]

set control_east [concat \
  axi_rst_n scan_en \
  s_axi_arvalid s_axi_arready [bits s_axi_araddr 12] [bits s_axi_arprot 3] \
  s_axi_rvalid s_axi_rready [bits s_axi_rdata 32] [bits s_axi_rresp 2] irq \
  [bit_range scan_in 10 19] [bit_range scan_out 10 19]]

set east_group [concat \
  [bit_range result_data 128 255] \
  [bit_range load_data 64 127] [bit_range load_data 192 255]]

set south [concat $west_group $control_west core_clk axi_clk $control_east $east_group]

set span   100.0
set centre [expr {$die_width / 2}]
set count  [llength $south]
set step   [expr {$span / $count}]
set clock_slot [lsearch $south core_clk]

# Track grids of the two south layers
set tracks [dict create]
foreach layer {M5 M7} {
  set grid [$block findTrackGrid [$tech findLayer $layer]]
  dict set tracks $layer [list \
    [expr {double([lindex [$grid getGridX] 0]) / $dbu}] \
    [expr {double([lindex [$grid getGridX] 1] - [lindex [$grid getGridX] 0]) / $dbu}]]
}

set slot 0
foreach name $south {
  if {[$block findBTerm $name] eq "NULL"} {
    error "south port $name not found"
  }
  set layer [expr {$slot % 2 ? "M7" : "M5"}]
  lassign [dict get $tracks $layer] origin pitch
  set x [expr {$centre + ($slot - $clock_slot) * $step}]
  set x [expr {$origin + round(($x - $origin) / $pitch) * $pitch}]
  place_pin -pin_name $name -layer $layer -location [list $x [expr {$pin_depth / 2}]] \
    -pin_size [list [layer_width $layer] $pin_depth]
  incr slot
}
puts [format "south pins placed: %d over %.1f um" $count [expr {$step * ($count - 1)}]]

# ----------------------------------------------------------------------------
# Check
# ----------------------------------------------------------------------------

set missing {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set box [$bterm getBBox]
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    lappend missing [$bterm getName]
  } elseif {[$box yMax] >= [$die yMax] - 1} {
    error "port [$bterm getName] is on the north edge"
  }
}
if {[llength $missing]} {
  error "ports without a pin: [lrange $missing 0 20]"
}

write_db $build/2_2_pins.odb
