# ============================================================================
# timing.tcl : slack of one cluster database, one mode and corner
# ============================================================================

set root     $::env(CLUSTER_ROOT)
set platform $::env(PLATFORM_DIR)
set reports  $::env(CLUSTER_ECO_OUT)/reports
set stage    $::env(CLUSTER_ECO_STAGE)
set mode     $::env(CLUSTER_ECO_MODE)
set corner   $::env(CLUSTER_ECO_CORNER)
set spef     $::env(CLUSTER_ECO_SPEF)
file mkdir $reports

# ----------------------------------------------------------------------------
# Libraries, design and parasitics
# ----------------------------------------------------------------------------

# One corner a session, as the sign-off command times it
suppress_message STA 1212
set lib_dir $platform/lib/NLDM
foreach vt {RVT LVT} {
  foreach lib [lsort [glob $lib_dir/asap7sc7p5t_*_${vt}_${corner}_nldm_2\[0-2\]*.lib*]] {
    read_liberty $lib
  }
}
read_liberty $::env(CLUSTER_ECO_TILE_VIEWS)/ope_tile_$corner.lib

read_db $::env(CLUSTER_ECO_DB)
source $platform/setRC.tcl
set_wire_rc -clock -layer M5

# The port budgets count from the register nearest the mean clock arrival
# when the SDC is read, so the SPEF comes first. A load set after it is
# timed wrongly until it is read again, so it is read once more after.
read_spef $spef
set ::clock_tree_built 1
read_sdc $root/constraints/ope_cluster_$mode.sdc
set_propagated_clock [all_clocks]
read_spef $spef

# ----------------------------------------------------------------------------
# Slack and electrical limits
# ----------------------------------------------------------------------------

# The SDC sets no fanout limit, and the fanout count crashes without one.

set setup   [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold    [sta::time_sta_ui [sta::worst_slack_cmd min]]
set slews   [sta::max_slew_violation_count]
set loads   [sta::max_capacitance_violation_count]

set lines [list "$stage, $mode, $corner, extracted parasitics (ps)"]
lappend lines [format "%-28s %9.1f" "setup worst slack" $setup]
lappend lines [format "%-28s %9.1f" "setup total slack" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
lappend lines [format "%-28s %9d" "setup endpoints failing" [sta::endpoint_violation_count max]]
lappend lines [format "%-28s %9.1f" "hold worst slack" $hold]
lappend lines [format "%-28s %9.1f" "hold total slack" [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]
lappend lines [format "%-28s %9d" "hold endpoints failing" [sta::endpoint_violation_count min]]
lappend lines [format "%-28s %9d" "pins over slew limit" $slews]
lappend lines [format "%-28s %9d" "pins over load limit" $loads]

foreach {side label} {max "setup worst path" min "hold worst path"} {
  set path [lindex [find_timing_paths -path_delay $side -sort_by_slack] 0]
  if {$path ne ""} {
    lappend lines [format "%-28s %s to %s" $label \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
}

# Met means no negative slack and no pin over a limit
set met [expr {$setup >= 0.0 && $hold >= 0.0 && $slews == 0 && $loads == 0}]
lappend lines [format "%-28s %s" "timing" [expr {$met ? "met" : "missed"}]]

set file [open $reports/${stage}_timing_${mode}_$corner.txt w]
foreach line $lines {
  puts "timing: $line"
  puts $file $line
}
close $file

report_checks -path_delay max -format full_clock_expanded -fields {fanout capacitance slew} \
  -digits 1 > $reports/${stage}_setup_${mode}_$corner.txt
report_checks -path_delay min -format full_clock_expanded -fields {fanout capacitance slew} \
  -digits 1 > $reports/${stage}_hold_${mode}_$corner.txt
