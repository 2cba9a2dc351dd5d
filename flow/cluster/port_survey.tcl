# ============================================================================
# port_survey.tcl : cluster port slack against budget, and logic depth
# ============================================================================

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set mode     [setting SURVEY_MODE  func]
set database [setting SURVEY_DB    build/ope_cluster/final.odb]
set spef     [setting SURVEY_SPEF  ""]
set out      [setting SURVEY_OUT   build/ope_cluster/reports/port_survey_$mode.rst]
set run      [setting SURVEY_RUN   ""]
set sdc      [setting SURVEY_SDC   constraints/ope_cluster_$mode.sdc]
set platform [setting PLATFORM_DIR /opt/orfs/flow/platforms/asap7]
set views    [setting TILE_VIEWS   build/ope_tile/views]

if {$spef eq "" || ![file exists $spef]} {
  error "port_survey: no SPEF at '$spef' (SURVEY_SPEF)"
}
file mkdir [file dirname $out]

# ----------------------------------------------------------------------------
# Libraries, database and parasitics
# ----------------------------------------------------------------------------

# One corner per session, because with several corners loaded the reference
# register of the port budgets is chosen to suit every corner at once.
set lib_dir $platform/lib/NLDM
set libs [setting SURVEY_LIBS ""]
if {$libs eq ""} {
  foreach vt {RVT LVT} {
    lappend libs {*}[lsort [glob $lib_dir/asap7sc7p5t_*_${vt}_SS_nldm_2\[0-2\]*.lib*]]
  }
  lappend libs $lib_dir/fakeram_256x64.lib $views/ope_tile_SS.lib
}
foreach lib $libs {
  read_liberty $lib
}
read_db $database

# The SPEF is read before the SDC, so that the register nearest the mean
# clock arrival is found on the extracted tree, and read again after it,
# because a load set after the parasitics is timed wrongly until then.
read_spef $spef
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
read_spef $spef

# ----------------------------------------------------------------------------
# Budgets as the timer holds them
# ----------------------------------------------------------------------------

set scratch [file rootname $out].sdc
write_sdc -no_timestamp -digits 1 $scratch
set budget [dict create]
set channel [open $scratch]
while {[gets $channel line] >= 0} {
  if {[regexp {^set_(input|output)_delay (\S+) -clock \[get_clocks \{(\S+)\}\] -max .*\[get_ports \{(.+)\}\]$} \
         $line -> direction delay clock port]} {
    dict set budget $port [list $delay $clock]
  }
}
close $channel
file delete $scratch

# ----------------------------------------------------------------------------
# Port groups
# ----------------------------------------------------------------------------

set groups {
  west_in_*         in   {west_in_*}
  east_in_*         in   {east_in_*}
  west_out_*        out  {west_out_*}
  east_out_*        out  {east_out_*}
  load_valid        in   {load_valid}
  load_data         in   {load_data[*]}
  load_ready        out  {load_ready}
  result_valid      out  {result_valid}
  result_data       out  {result_data[*]}
  result_last       out  {result_last}
  result_ready      in   {result_ready}
  s_axi_aw*         in   {s_axi_awvalid s_axi_awaddr[*] s_axi_awprot[*]}
  s_axi_awready     out  {s_axi_awready}
  s_axi_w*          in   {s_axi_wvalid s_axi_wdata[*] s_axi_wstrb[*]}
  s_axi_wready      out  {s_axi_wready}
  s_axi_bready      in   {s_axi_bready}
  s_axi_b*          out  {s_axi_bvalid s_axi_bresp[*]}
  s_axi_ar*         in   {s_axi_arvalid s_axi_araddr[*] s_axi_arprot[*]}
  s_axi_arready     out  {s_axi_arready}
  s_axi_rready      in   {s_axi_rready}
  s_axi_r*          out  {s_axi_rvalid s_axi_rdata[*] s_axi_rresp[*]}
  irq               out  {irq}
  core_rst_n        in   {core_rst_n}
  axi_rst_n         in   {axi_rst_n}
  scan_en           in   {scan_en}
  scan_in           in   {scan_in[*]}
  scan_out          out  {scan_out[*]}
}

# ----------------------------------------------------------------------------
# Survey
# ----------------------------------------------------------------------------

proc instance_of {pin} {
  if {[$pin is_top_level_port]} {
    return ""
  }
  return [$pin instance]
}

# Cells strictly between the port and the register on one path, as
# {gates total}, where gates leaves out buffers and inverters.
proc depth {end} {
  set pins [lmap point [get_property $end points] { get_property $point pin }]
  set first [instance_of [lindex $pins 0]]
  set last  [instance_of [lindex $pins end]]
  set seen [dict create]
  set gates 0
  foreach pin $pins {
    set instance [instance_of $pin]
    if {$instance eq "" || $instance eq $first || $instance eq $last} continue
    if {[dict exists $seen $instance]} continue
    dict set seen $instance 1
    set cell [$instance liberty_cell]
    if {$cell ne "NULL" && ![$cell is_buffer] && ![$cell is_inverter]} {
      incr gates
    }
  }
  return [list $gates [dict size $seen]]
}

# The functional ports keep their functional budgets in shift, at ten times
# the period, so only the scan ports are surveyed there.
set rows {}
foreach {group direction patterns} $groups {
  if {$mode eq "shift" && ![string match scan_* $group]} continue
  set ports [get_ports $patterns]
  set delays {}
  set clocks {}
  foreach port $ports {
    set name [get_full_name $port]
    if {[dict exists $budget $name]} {
      lassign [dict get $budget $name] delay clock
      lappend delays [format %.0f $delay]
      lappend clocks $clock
    }
  }
  set delays [lsort -unique -integer $delays]
  set clocks [lsort -unique $clocks]
  set budget_text [expr {[llength $delays] ? "[join $delays /] ps, [join $clocks {, }]" : "none"}]

  set side [expr {$direction eq "in" ? "-from" : "-to"}]
  set ends [find_timing_paths -path_delay max $side $ports -group_path_count 1 -endpoint_path_count 1]
  set worst ""
  foreach end $ends {
    if {$worst eq "" || [get_property $end slack] < [get_property $worst slack]} {
      set worst $end
    }
  }

  if {$worst eq ""} {
    set pin [[sta::top_instance] find_pin [get_full_name [lindex $ports 0]]]
    set constant [expr {[sta::pin_sim_logic_value $pin] in {0 1}}]
    lappend rows [list ``$group`` $direction [llength $ports] $budget_text \
      [expr {$constant ? "held constant" : "no path"}] "" "" "" ""]
    continue
  }
  set slack [format %.1f [get_property $worst slack]]
  lassign [depth $worst] gates total
  set register [expr {$direction eq "in" ? [get_property $worst endpoint] : [get_property $worst startpoint]}]
  set port     [expr {$direction eq "in" ? [get_property $worst startpoint] : [get_property $worst endpoint]}]
  # A new search frees the path ends of the one before, so this comes last.
  set failing 0
  foreach end [find_timing_paths -path_delay max $side $ports -group_path_count 100000 \
                 -endpoint_path_count 1 -slack_max 0] {
    if {[get_property $end slack] < 0} {
      incr failing
    }
  }
  lappend rows [list ``$group`` $direction [llength $ports] $budget_text $slack $failing "$gates / $total" \
    ``[get_full_name $port]`` ``[get_full_name $register]``]
  puts [format "port_survey: %-14s %-22s %8s ps %5d failing  %-7s %s" $group $budget_text $slack $failing \
    "$gates/$total" [get_full_name $register]]
}

# ----------------------------------------------------------------------------
# Table
# ----------------------------------------------------------------------------

set header {Group Direction Ports Budget "Worst slack (ps)" "Failing endpoints" "Depth, gates / total" "Worst port" "Register"}
set widths {}
for {set column 0} {$column < [llength $header]} {incr column} {
  set width [string length [lindex $header $column]]
  foreach row $rows {
    set width [expr {max($width, [string length [lindex $row $column]])}]
  }
  lappend widths $width
}
proc ruler {widths} {
  join [lmap width $widths { string repeat = $width }] "  "
}
proc line {widths cells} {
  set text {}
  foreach width $widths cell $cells {
    lappend text [format "%-*s" $width $cell]
  }
  string trimright [join $text "  "]
}

set channel [open $out w]
set named [expr {$run eq "" ? "" : " of run $run"}]
puts $channel "The worst setup path of each port group$named at SS in the $mode mode is"
puts $channel "given below, with its budget from the SDC and the cells between the port"
puts $channel "and the register at its other end ([file tail $database], [file tail $spef])."
puts $channel ""
puts $channel [ruler $widths]
puts $channel [line $widths $header]
puts $channel [ruler $widths]
foreach row $rows {
  puts $channel [line $widths $row]
}
puts $channel [ruler $widths]
close $channel
puts "port_survey: wrote $out"
