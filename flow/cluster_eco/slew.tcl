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

read_db $out/5_3_eco.odb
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

if {[llength $misses]} {
  set drivers [lsort -unique [lmap name $misses {miss_driver $name}]]
  foreach inst $drivers {
    set name [get_full_name $inst]
    set master [get_property $inst ref_name]
    if {![regsub {_ASAP7_75t_R$} $master {_ASAP7_75t_L} twin]} {
      error "$name drives a slew miss on $master, which has no faster twin"
    }
    replace_cell $inst $twin
    lappend lines [format "%-22s %s %s to %s" "swapped" [get_full_name $inst] $master $twin]
  }
  write_db $out/5_3_eco.odb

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
