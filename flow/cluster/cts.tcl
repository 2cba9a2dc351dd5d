# ============================================================================
# cts.tcl : cluster clock trunk, tap trees and post-tree repair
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

read_db $build/3_place.odb
read_sdc $::env(CLUSTER_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
# The platform's clock wire is 51 ohm/um. The trunk and the tap trees are
# routed on M5 and above, at about 19.
set_wire_rc -clock -layer M5
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
# M8 stays in the router's range at no capacity, so that M7 over the tiles
# counts (see route.tcl); no signal is routed above M7.
set_routing_layers -signal M2-M8 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
set_global_routing_layer_adjustment M8 1.0

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set start_cells [llength [$block getInsts]]

proc microns {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# ----------------------------------------------------------------------------
# Tile insertion delay
# ----------------------------------------------------------------------------

# The tile's views stage writes the mean clock arrival of its port registers
# at each corner, from the extracted tile. The Liberty view carries only the
# earliest and latest register, and balancing to the latest left the spine's
# port registers about 20 ps early against the tile's.
proc port_register_mean {file_name} {
  set channel [open $file_name]
  set text [read $channel]
  close $channel
  if {![regexp -line {^port_register_mean\s+([-0-9.]+)} $text -> delay]} {
    error "cts: no port_register_mean in $file_name"
  }
  return $delay
}

# Views written from a placed tile time its registers on an ideal clock and
# carry no such file. For those the insertion is given here, as 0.
if {[info exists ::env(CLUSTER_TILE_INSERTION)] && $::env(CLUSTER_TILE_INSERTION) ne ""} {
  set tile_insertion      $::env(CLUSTER_TILE_INSERTION)
  set tile_insertion_fast $::env(CLUSTER_TILE_INSERTION)
  puts [format "cts: tile insertion set to %.1f ps for views without a tree" $tile_insertion]
} else {
  set tile_insertion      [port_register_mean $::env(TILE_VIEWS)/ope_tile_clock_SS.txt]
  set tile_insertion_fast [port_register_mean $::env(TILE_VIEWS)/ope_tile_clock_FF.txt]
  puts [format "cts: tile port registers at %.1f ps at SS, %.1f ps at FF, from the views" \
    $tile_insertion $tile_insertion_fast]
}

# ----------------------------------------------------------------------------
# Sinks
# ----------------------------------------------------------------------------

set core_net [[$block findBTerm core_clk] getNet]
set axi_net  [[$block findBTerm axi_clk] getNet]

set tiles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend tiles $inst
  }
}

set west_edge 0
set east_edge [[$block getDieArea] xMax]
set lower_top [[$block getDieArea] yMax]
set upper_bottom 0
foreach tile $tiles {
  set box [$tile getBBox]
  if {[$box xMin] < [[$block getDieArea] xMax] / 2} {
    set west_edge [expr {max($west_edge, [$box xMax])}]
  } else {
    set east_edge [expr {min($east_edge, [$box xMin])}]
  }
  set lower_top    [expr {min($lower_top, [$box yMax])}]
  set upper_bottom [expr {max($upper_bottom, [$box yMin])}]
}
set spine_x [expr {($west_edge + $east_edge) / 2}]
set split_y [expr {($lower_top + $upper_bottom) / 2}]

proc row_of {y} {
  return [expr {$y < $::split_y ? 0 : 1}]
}

# Load input registers
source $::env(CLUSTER_ROOT)/flow/common/clock_trim.tcl
set load_inputs [dict create]
foreach pin [trim_port_registers [get_ports {load_valid load_data[*]}] {}] {
  dict set load_inputs [sta::sta_to_db_inst [get_cells -of_objects $pin]] 1
}

# Sinks are sorted by row: the tiles' clock pins, the clock gates of the
# link stages with the registers behind them, and the other registers. The
# load input registers form a group of their own.
set sinks [dict create input {}]
foreach row {0 1} {
  foreach group {tile gate spine} {
    dict set sinks "$row $group" {}
  }
}
foreach iterm [$core_net getITerms] {
  set inst [$iterm getInst]
  lassign [$iterm getAvgXY] found x y
  set row [row_of $y]
  if {[[$inst getMaster] isBlock]} {
    dict lappend sinks "$row tile" $iterm
  } elseif {[dict exists $load_inputs $inst]} {
    dict lappend sinks input $iterm
  } elseif {[string match ICG* [[$inst getMaster] getName]]} {
    dict lappend sinks "$row gate" $iterm
  } else {
    dict lappend sinks "$row spine" $iterm
  }
}
foreach row {0 1} {
  puts [format "cts: row %d has %d tile pins, %d clock gates, %d registers" $row \
    [llength [dict get $sinks "$row tile"]] [llength [dict get $sinks "$row gate"]] \
    [llength [dict get $sinks "$row spine"]]]
  if {[llength [dict get $sinks "$row tile"]] != 2} {
    error "cts: row $row does not have two tile clock pins"
  }
}
puts [format "cts: %d load input registers" [llength [dict get $sinks input]]]

foreach iterm [$core_net getITerms] {
  $iterm disconnect
}

# ----------------------------------------------------------------------------
# Trunk
# ----------------------------------------------------------------------------

proc clock_buffer {name master x y input} {
  set block [ord::get_db_block]
  set inst  [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set net   [odb::dbNet_create $block ${name}_out]
  $net setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $net
  set half [expr {[[$inst getMaster] getWidth] / 2}]
  $inst setLocation [expr {round($x) - $half}] [expr {round($y)}]
  $inst setPlacementStatus PLACED
  return $net
}

# LVT, as in the tile's tree. With RVT the top's tree sped up from SS to FF
# by less than the tile's, and the tiles, balanced at SS, arrived 35 ps after
# the spine's port registers at FF (cluster-r11).
set trunk_master BUFx16f_ASAP7_75t_L
set tap_master   BUFx12f_ASAP7_75t_L
set root_master  BUFx12f_ASAP7_75t_L
set pad_master   BUFx4_ASAP7_75t_L
set station      60.0

# The trunk climbs the spine centre from the clock pin to the row gap, then
# splits into two equal branches that end at the tile clock pin heights.
# Both taps therefore see the same trunk delay.
set port_box [[$block findBTerm core_clk] getBBox]
set trunk_y [expr {[$port_box yMax] + round(2.0 * $dbu)}]
set net [clock_buffer clk_trunk_0 $trunk_master $spine_x $trunk_y $core_net]
set steps [expr {int(ceil([microns [expr {$split_y - $trunk_y}]] / $station))}]
for {set step 1} {$step <= $steps} {incr step} {
  set y [expr {$trunk_y + ($split_y - $trunk_y) * $step / $steps}]
  set net [clock_buffer clk_trunk_$step $trunk_master $spine_x $y $net]
}
set split_net $net

set tap_nets {}
foreach row {0 1} {
  set tap_y 0
  foreach iterm [dict get $sinks "$row tile"] {
    lassign [$iterm getAvgXY] found x y
    set tap_y [expr {$tap_y + $y / 2.0}]
  }
  set middle_y [expr {($split_y + $tap_y) / 2}]
  set net [clock_buffer clk_branch_$row $trunk_master $spine_x $middle_y $split_net]
  dict set tap_nets $row [clock_buffer clk_tap_$row $tap_master $spine_x $tap_y $net]
  dict set tap_heights $row $tap_y
}

# ----------------------------------------------------------------------------
# Tap roots
# ----------------------------------------------------------------------------

# Each tap feeds three roots: the two tile clock pins, the link clock gates
# and the row's registers. Delay is padded later in front of each root.
set roots [dict create]
set gated_nets {}
foreach row {0 1} {
  set tap_y [dict get $tap_heights $row]
  foreach group {tile gate spine} offset {0.0 2.0 -2.0} {
    set name clk_${group}_$row
    set net  [clock_buffer $name $root_master [expr {$spine_x + round($offset * $dbu)}] $tap_y \
                [dict get $tap_nets $row]]
    dict set roots $row $group [$block findInst $name]
    if {$group eq "tile"} continue
    foreach iterm [dict get $sinks "$row $group"] {
      $iterm connect $net
    }
  }

  # Each tile clock pin gets a driver of its own beside it, at the inner edge.
  set tile_net [[[dict get $roots $row tile] findITerm Y] getNet]
  foreach iterm [dict get $sinks "$row tile"] {
    lassign [$iterm getAvgXY] found x y
    set tile [$iterm getInst]
    set side [expr {$x < $spine_x ? 1 : -1}]
    set net [clock_buffer clk_pin_[$tile getName] $trunk_master [expr {$x + $side * round(2.0 * $dbu)}] $y $tile_net]
    $iterm connect $net
  }
  foreach iterm [dict get $sinks "$row gate"] {
    lappend gated_nets [[[$iterm getInst] findITerm GCLK] getNet]
  }
}

# The load input root stands at the centre of its registers on the south
# edge, fed from the tap of their row.
lassign [trim_centre [dict get $sinks input]] input_x input_y
set input_net [clock_buffer clk_input $root_master $input_x $input_y \
                 [dict get $tap_nets [row_of $input_y]]]
dict set roots input [$block findInst clk_input]
foreach iterm [dict get $sinks input] {
  $iterm connect $input_net
}

# axi_clk gets a root of its own beside its pin.
set axi_box [[$block findBTerm axi_clk] getBBox]
set axi_sinks [$axi_net getITerms]
foreach iterm $axi_sinks {
  $iterm disconnect
}
set axi_root_net [clock_buffer clk_axi_root $root_master [$axi_box xCenter] $trunk_y $axi_net]
foreach iterm $axi_sinks {
  $iterm connect $axi_root_net
}

# ----------------------------------------------------------------------------
# Tap trees
# ----------------------------------------------------------------------------

# Only the roots' nets are built, so the trunk and the tile nets keep their
# own buffers. Nets behind the clock gates must be listed to get a tree.
set tree_nets [list [$axi_root_net getName] [$input_net getName]]
foreach row {0 1} {
  lappend tree_nets [[[[dict get $roots $row spine] findITerm Y] getNet] getName]
}
foreach net $gated_nets {
  lappend tree_nets [$net getName]
}
clock_tree_synthesis -clk_nets $tree_nets -root_buf $root_master \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
  -sink_clustering_enable -repair_clock_nets
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Far leaf sinks
# ----------------------------------------------------------------------------
# The tree builder can hang a register on a leaf buffer far from it. On the
# clean run at 82cb903, u_link0_west.out_data[1] sat 97 um from its leaf
# buffer (the median sink 1.6 um) and read 111.8 ps of clock-pin slew at TT,
# where the limit is 60. A register farther than leaf_reach_um from its
# leaf buffer moves to the nearest leaf buffer of the same clock net.
set leaf_reach_um 40.0
proc leaf_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return "NULL"
}
set leaves [dict create]
foreach net [$block getNets] {
  if {![regexp {^clknet_leaf_\d+_(.+)$} [$net getName] -> source]} continue
  set driver [leaf_driver $net]
  if {$driver eq "NULL"} continue
  lassign [$driver getAvgXY] found x y
  dict lappend leaves $source [list $net $x $y]
}
set far_lines {}
dict for {source entries} $leaves {
  foreach entry $entries {
    lassign $entry net x y
    set far {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] || [string match clk* [[$iterm getInst] getName]]} continue
      lassign [$iterm getAvgXY] found sx sy
      if {[microns [expr {abs($sx - $x) + abs($sy - $y)}]] > $leaf_reach_um} {
        lappend far [list $iterm $sx $sy]
      }
    }
    foreach item $far {
      lassign $item iterm sx sy
      set best $net
      set best_distance [expr {abs($sx - $x) + abs($sy - $y)}]
      foreach other $entries {
        lassign $other other_net ox oy
        set distance [expr {abs($sx - $ox) + abs($sy - $oy)}]
        if {$distance < $best_distance} {
          set best $other_net
          set best_distance $distance
        }
      }
      if {$best eq $net} continue
      set was [microns [expr {abs($sx - $x) + abs($sy - $y)}]]
      $iterm disconnect
      $iterm connect $best
      lappend far_lines [format "far sink %s: %.1f um from %s, now %.1f um from %s" \
        [[$iterm getInst] getName] $was [$net getName] [microns $best_distance] [$best getName]]
    }
  }
}
lappend far_lines [format "far leaf sinks moved: %d (over %.0f um)" [expr {[llength $far_lines]}] $leaf_reach_um]
foreach line $far_lines {
  puts "cts: $line"
}
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Balance
# ----------------------------------------------------------------------------

# Arrivals are the late rising edge at SS. A tile pin counts with the tile's
# own insertion added, so it is compared with the registers inside the tile.
proc group_pins {root} {
  set net [[$root findITerm Y] getNet]
  set pins {}
  set queue [list $net]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match BUF* $master] || [string match ICG* $master]} {
        set output [expr {[string match ICG* $master] ? "GCLK" : "Y"}]
        set next [[$inst findITerm $output] getNet]
        if {$next ne "NULL"} {
          lappend queue $next
        }
      } else {
        lappend pins $iterm
      }
    }
  }
  return $pins
}

proc group_arrival {root extra {property arrival_max_rise}} {
  set pins [group_pins $root]
  set total 0.0
  set low  1e9
  set high -1e9
  foreach iterm $pins {
    set pin  [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    set time [expr {[get_property $pin $property] + $extra}]
    set total [expr {$total + $time}]
    set low  [expr {min($low, $time)}]
    set high [expr {max($high, $time)}]
  }
  return [list [expr {$total / [llength $pins]}] $low $high [llength $pins]]
}

proc group_extra {group} {
  return [expr {$group eq "tile" ? $::tile_insertion : 0.0}]
}

# A chain of pad buffers goes in front of the root, beside it.
set pad_count 0
proc pad_root {root count} {
  set input [[$root findITerm A] getNet]
  [$root findITerm A] disconnect
  lassign [$root getLocation] x y
  set net $input
  for {set index 0} {$index < $count} {incr index} {
    set name clk_pad_$::pad_count
    incr ::pad_count
    set net [clock_buffer $name $::pad_master $x [expr {$y + ($index % 2 ? 270 : -270)}] $net]
  }
  [$root findITerm A] connect $net
}

proc balance_targets {} {
  set arrivals [dict create]
  set target -1e9
  foreach row {0 1} {
    foreach group {tile gate spine} {
      lassign [group_arrival [dict get $::roots $row $group] [group_extra $group]] mean
      dict set arrivals "$row $group" $mean
      set target [expr {max($target, $mean)}]
    }
  }
  lassign [group_arrival [$::block findInst clk_axi_root] 0.0] mean
  dict set arrivals "axi" $mean
  return [list $target $arrivals]
}

# The first pass pads by a pessimistic 40 ps a buffer, so no group passes the
# latest one. Later passes use the delay that the first one measured.
set pad_delay 40.0
foreach pass {1 2 3} {
  lassign [balance_targets] target arrivals
  set added {}
  dict for {key mean} $arrivals {
    set gap [expr {$target - $mean}]
    set count [expr {$pass == 1 ? int(floor($gap / $pad_delay)) : int(floor($gap / $pad_delay + 0.5))}]
    if {$count <= 0} continue
    set root [expr {$key eq "axi" ? [$block findInst clk_axi_root] : [dict get $roots {*}$key]}]
    pad_root $root $count
    dict set added $key $count
    puts [format "cts: pass %d, %-8s %7.1f ps behind, %3d pad buffers" $pass $key $gap $count]
  }
  if {![dict size $added]} break
  estimate_parasitics -placement
  if {$pass == 1} {
    lassign [balance_targets] new_target new_arrivals
    set gained 0.0
    set count 0
    dict for {key number} $added {
      set gained [expr {$gained + [dict get $new_arrivals $key] - [dict get $arrivals $key]}]
      incr count $number
    }
    set pad_delay [expr {$gained / $count}]
    puts [format "cts: pad buffer measured at %.1f ps" $pad_delay]
  }
}

# ----------------------------------------------------------------------------
# Port registers of the spine
# ----------------------------------------------------------------------------

# The spine's registers on tile port paths (link stages, load lanes, result
# inputs, command and configuration outputs) are brought into a window of
# +-14 ps at SS around the tile's own port registers, which sit at the tile
# clock pin plus the tile insertion. Registers are only ever delayed, so the
# window is centred at the tile, which is padded up to the window's lower
# edge under the row's latest port register if it comes earlier. The trim buffers are LVT,
# because an RVT BUFx2 adds 37 ps, more than the window is wide.
set trim_window 14.0
set trim_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set trim_lines $far_lines
foreach row {0 1} {
  set inputs  {}
  set outputs {}
  foreach iterm [dict get $sinks "$row tile"] {
    set tile [[$iterm getInst] getName]
    foreach pin [get_pins $tile/*] {
      if {[get_property $pin lib_pin_name] in {core_clk scan_en}} continue
      if {[get_property $pin direction] eq "input"} {
        lappend inputs $pin
      } else {
        lappend outputs $pin
      }
    }
  }
  set port_registers [trim_block_registers $inputs $outputs]
  lassign [group_arrival [dict get $roots $row tile] $tile_insertion] tile_arrival
  lassign [trim_spread $port_registers] mean least most
  # The tile pins are padded first, to at least the window's lower edge
  # under the latest spine register, and the spine is then trimmed to the
  # tile. Padded afterwards by whole 34 ps buffers, the tile of cluster-r11's
  # upper row landed 19 ps above the window's centre. A shortfall under half
  # a buffer is left, because a whole buffer for 1.4 ps moved cluster-r25's
  # upper row 28.5 ps late, and the spine's trim and hold repair after it.
  set count [expr {int(round(($most - $trim_window - $tile_arrival) / $pad_delay))}]
  if {$count > 0} {
    pad_root [dict get $roots $row tile] $count
    estimate_parasitics -placement
    lassign [group_arrival [dict get $roots $row tile] $tile_insertion] tile_arrival
  }
  lappend trim_lines [format "row %d tile pins padded by %d buffers, tile port registers at %.1f ps" \
    $row [expr {max(0, $count)}] $tile_arrival]
  set target [expr {max($most - $trim_window, $tile_arrival)}]
  lappend trim_lines {*}[trim_clock_arrivals "row $row" $port_registers $target $trim_window $trim_master]
}

# ----------------------------------------------------------------------------
# Load input registers
# ----------------------------------------------------------------------------

# The load ports' hold check launches on the early edge of the register
# nearest the mean and captures on the late edge here, with no common path
# credited, so with the latest group these registers needed about 5 hold
# buffers a port. They are placed input_offset below the mean of all
# registers instead, which the sign-off's 50 ps window for port registers
# allows. Pads move the group and trim buffers close its spread.
set input_offset 15.0
set input_pins [lmap iterm [dict get $sinks input] {
  get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
}]
set input_target [expr {[trim_mean_arrival core_clk] - $input_offset}]
lassign [trim_spread $input_pins] mean least most
set count [expr {int(floor(($input_target + $trim_window - $most) / $pad_delay))}]
if {$count > 0} {
  pad_root [dict get $roots input] $count
  estimate_parasitics -placement
}
lappend trim_lines [format "load inputs padded by %d buffers, target %.1f ps" \
  [expr {max(0, $count)}] $input_target]
lappend trim_lines {*}[trim_clock_arrivals "load inputs" $input_pins $input_target \
  $trim_window $trim_master]

# A trim chain serves the registers of one leaf net that need the same
# delay, wherever they sit, from their centre. On cluster-r13 one BUFx2
# (clk_trim_25) drove five link registers spread over 68 um, and five clock
# pins read up to 84.4 ps of slew at TT against 60. A chain whose registers
# span more than trim_span_um is copied from its input for each group of
# them, split in halves across the longer side, and each copy stands at its
# group's centre.
set trim_span_um 20.0
proc trim_span {iterms} {
  set xs {}
  set ys {}
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] ok x y
    lappend xs $x
    lappend ys $y
  }
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) / double($dbu)}] \
    [expr {([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($dbu)}]]
}
proc trim_groups {iterms} {
  lassign [trim_span $iterms] dx dy
  if {[llength $iterms] < 2 || max($dx, $dy) <= $::trim_span_um} {
    return [list $iterms]
  }
  set axis [expr {$dx >= $dy ? 1 : 2}]
  set keyed [lsort -integer -index 0 [lmap iterm $iterms {list [lindex [$iterm getAvgXY] $axis] $iterm}]]
  set half [expr {[llength $keyed] / 2}]
  return [concat [trim_groups [lmap item [lrange $keyed 0 [expr {$half - 1}]] {lindex $item 1}]] \
    [trim_groups [lmap item [lrange $keyed $half end] {lindex $item 1}]]]
}
set split_chains 0
set split_buffers 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match clk_trim_* [$inst getName]]} continue
  set out_net [[$inst findITerm Y] getNet]
  set sinks {}
  set chain_end 1
  foreach iterm [$out_net getITerms] {
    if {![$iterm isInputSignal]} continue
    lappend sinks $iterm
    if {[string match clk_trim_* [[$iterm getInst] getName]]} {
      set chain_end 0
    }
  }
  if {!$chain_end} continue
  set groups [trim_groups $sinks]
  if {[llength $groups] < 2} continue
  # The chain, from its first buffer to this one.
  set chain [list $inst]
  while {1} {
    set in_net [[[lindex $chain 0] findITerm A] getNet]
    set driver [$in_net getFirstOutput]
    if {$driver eq "NULL" || ![string match clk_trim_* [[$driver getInst] getName]]} break
    if {[llength [$in_net getITerms]] != 2} break
    set chain [linsert $chain 0 [$driver getInst]]
  }
  set head [[[lindex $chain 0] findITerm A] getNet]
  incr split_chains
  lassign [trim_centre [lindex $groups 0]] x y
  foreach buffer $chain {
    $buffer setLocation [expr {round($x)}] [expr {round($y)}]
  }
  foreach group [lrange $groups 1 end] {
    lassign [trim_centre $group] x y
    set net $head
    foreach buffer $chain {
      set net [trim_new_buffer [$buffer getMaster] $x $y $net]
      incr split_buffers
    }
    foreach iterm $group {
      $iterm disconnect
      $iterm connect $net
    }
  }
}
estimate_parasitics -placement
lappend trim_lines [format "trim chains split by place: %d, buffers added %d (span over %.0f um)" \
  $split_chains $split_buffers $trim_span_um]
foreach line $trim_lines {
  puts "cts: $line"
}

# ----------------------------------------------------------------------------
# Tree report
# ----------------------------------------------------------------------------

# The FF columns are the early rising edge, with the FF view's insertion.

proc tree_lines {label} {
  set lines [list "$label (rising edge, ps; SS late, FF early)" \
    [format "%-8s %8s %8s %8s %6s   %8s %8s %8s %6s" group "SS mean" min max spread "FF mean" min max pins]]
  set groups {}
  foreach row {0 1} {
    foreach group {tile gate spine} {
      lappend groups "$group $row" [dict get $::roots $row $group] $group
    }
  }
  lappend groups input [dict get $::roots input] input
  lappend groups axi [$::block findInst clk_axi_root] axi
  foreach {label root group} $groups {
    lassign [group_arrival $root [group_extra $group]] mean low high count
    set fast_extra [expr {$group eq "tile" ? $::tile_insertion_fast : 0.0}]
    lassign [group_arrival $root $fast_extra arrival_min_rise] fast_mean fast_low fast_high
    lappend lines [format "%-8s %8.1f %8.1f %8.1f %6.1f   %8.1f %8.1f %8.1f %6d" $label \
      $mean $low $high [expr {$high - $low}] $fast_mean $fast_low $fast_high $count]
  }
  lappend lines [format "Tile rows include the tile port registers' insertion, %.1f ps at SS and %.1f ps at FF." \
    $::tile_insertion $::tile_insertion_fast]
  return $lines
}

set tree_report [tree_lines "Tree before repair"]
foreach line $tree_report {
  puts "cts: $line"
}

# ----------------------------------------------------------------------------
# Spine scan chains along the tree
# ----------------------------------------------------------------------------

source flow/common/scan_insert.tcl
source flow/common/scan_reorder.tcl
scan::reorder {16 17 18 19} scan_in scan_out $reports/scan_reorder.txt

write_db $build/4_1_tree.odb

# ----------------------------------------------------------------------------
# Constraints after the tree
# ----------------------------------------------------------------------------

# Port budgets now count from the mean register arrival.
set ::clock_tree_built 1
read_sdc $::env(CLUSTER_SDC)
set_propagated_clock [all_clocks]

# scan_en is left free, as in placement, so that the shift paths through the
# scan inputs get hold repair. Its own net only changes between modes.
unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports scan_en]
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

proc slack_line {label} {
  set line [format "%-22s" $label]
  foreach corner {SS FF} {
    append line [format "  %s setup %7.1f tns %9.1f hold %7.1f tns %9.1f" $corner \
      [sta::worst_slack -scene $corner -max] [sta::total_negative_slack -scene $corner -max] \
      [sta::worst_slack -scene $corner -min] [sta::total_negative_slack -scene $corner -min]]
  }
  puts "cts: $line"
  return $line
}

set lines [list [slack_line "tree"]]
repair_design
repair_timing -setup -repair_tns 100
lappend lines [slack_line "after setup repair"]
# A hold repair that runs out of buffers (RSZ-0060) keeps what it inserted,
# so the stage goes on and the remaining misses stand in the report.
set before_hold [llength [$block getInsts]]
# The kit's hold delay cells are freed for a first pass that keeps the 20 ps
# of setup that global route repairs to. BUFx2 then take the rest.
set delay_cells {HB*xp67_ASAP7_75t_L HB*xp67_ASAP7_75t_R}
unset_dont_use $delay_cells
if {[catch {repair_timing -hold -hold_margin 10 -setup_margin 20} message]} {
  puts "cts: hold repair on delay cells stopped: $message"
  lappend lines "hold repair on delay cells stopped: $message"
}
set_dont_use $delay_cells
if {[catch {repair_timing -hold -hold_margin 10} message]} {
  puts "cts: hold repair stopped: $message"
  lappend lines "hold repair stopped: $message"
}
set hold_buffers [expr {[llength [$block getInsts]] - $before_hold}]
lappend lines [slack_line "after hold repair"]

# ----------------------------------------------------------------------------
# Detailed placement
# ----------------------------------------------------------------------------

detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
estimate_parasitics -placement
lappend lines [slack_line "legalized"]

set clock_buffers 0
foreach inst [$block getInsts] {
  if {[string match clk* [$inst getName]] || [string match clkbuf* [$inst getName]]} {
    incr clock_buffers
  }
}
lappend lines [format "%-22s %d" "clock buffers" $clock_buffers]
lappend lines [format "%-22s %d" "pad buffers" $pad_count]
lappend lines [format "%-22s %d" "hold buffers" $hold_buffers]
lappend lines [format "%-22s %d" "cells added" [expr {[llength [$block getInsts]] - $start_cells}]]

set file [open $reports/cts_tree.txt w]
foreach line [concat $tree_report [list "" "Port register trim (late rising at SS, ps)"] $trim_lines [list ""] \
                [tree_lines "Tree after repair and legalization"]] {
  puts $file $line
}
close $file
set file [open $reports/cts_slack.txt w]
puts $file "Both corners in one session, func SDC with scan_en free, placement parasitics (ps)."
foreach line $lines {
  puts $file $line
}
close $file
report_clock_skew -digits 1 > $reports/cts_skew.txt

write_db $build/4_cts.odb
