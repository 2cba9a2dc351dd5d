# ============================================================================
# slew.tcl : Vt swap of drivers that miss slew once routed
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

# The routed database holds the detailed router's patches (minimum-area
# pieces of wire); one without any was written after an extraction, which
# drops them (see the swap below), and would fail sign-off's routing check.
proc patch_count {block} {
  set count 0
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
      if {$opcode == $odb::dbWireDecoder_RECT} {
        incr count
      }
    }
  }
  return $count
}

read_db $out/5_3_eco.odb
if {[patch_count [ord::get_db_block]] == 0} {
  error "slew: $out/5_3_eco.odb holds no router patches; it was written after an extraction"
}
source $platform/setRC.tcl
set_wire_rc -clock -layer M5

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
# Vt swap
# ----------------------------------------------------------------------------

# The repair before routing sees the nets on global route guides, and some
# nets come out of the detailed router with more wire than their guides gave
# (lane_data[44] at 372 ps against 320 in the trial on the frozen tile). Each
# driver that misses takes the LVT twin of its cell, whose layout is the
# same, so no wire changes. The LVT twin brought lane_data[44] to 304 ps.
# A miss at an input pin is its net's driver's; each driver is swapped once.
proc miss_driver {name} {
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    error "slew: $name is no cell pin"
  }
  if {[get_property $pin direction] eq "input"} {
    set pin [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    if {[llength $pin] != 1} {
      error "slew: the net at $name has no single driving cell pin"
    }
  }
  return [get_cells -of_objects $pin]
}

# Extraction drops the detailed router's patches from the wires of this
# session: on the clean run at 0fb7539 the swap wrote this session's database
# after it, 47,164 patches were lost, and sign-off counted 12,352 minimum-area
# and 2,500 corner-spacing misses. The swaps are therefore made again on a
# second copy of the routed database, read from the file and never extracted,
# and that copy is written; this session keeps its own for the check after.
if {[llength $misses]} {
  set drivers [lsort -unique [lmap name $misses {miss_driver $name}]]
  set swaps {}
  foreach inst $drivers {
    set name [get_full_name $inst]
    set master [get_property $inst ref_name]
    if {![regsub {_ASAP7_75t_R$} $master {_ASAP7_75t_L} twin]} {
      error "$name drives a slew miss on $master, which has no faster twin"
    }
    lappend swaps [[sta::sta_to_db_inst $inst] getName] $twin
    replace_cell $inst $twin
    lappend lines [format "%-22s %s %s to %s" "swapped" [get_full_name $inst] $master $twin]
  }
  set routed [odb::dbDatabase_create]
  odb::read_db $routed $out/5_3_eco.odb
  set routed_block [[$routed getChip] getBlock]
  foreach {name twin} $swaps {
    set inst [$routed_block findInst $name]
    set master [$routed findMaster $twin]
    if {$inst eq "NULL" || $master eq "NULL" || ![$inst swapMaster $master]} {
      error "slew: $name could not take $twin in the routed database"
    }
  }
  odb::write_db $routed $out/5_3_eco.odb

  set misses [slew_misses eco_slew_after]
  lappend lines [format "%-22s %d %s" "slew misses, swapped" [llength $misses] $misses]
}

set channel [open $reports/eco_slew.txt w]
puts $channel "Slew at SS, func SDC, extracted parasitics."
foreach line $lines {
  puts "slew: $line"
  puts $channel $line
}
close $channel

if {[llength $misses]} {
  error "[llength $misses] pins miss the slew limit after the Vt swap"
}
