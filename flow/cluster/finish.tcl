# ============================================================================
# finish.tcl : cluster fill, final database, DEF and picture
# ============================================================================

set build   $::env(CLUSTER_BUILD)
set reports $build/reports
file mkdir $reports

read_db $build/5_3_eco.odb
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------

# Plain fillers only, because decap cells placed after routing can break
# spacing to the routed wires. Both flavours in use need their own fillers.
filler_placement {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
global_connect
check_placement -verbose

set open 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} { incr open }
  }
}
if {$open} {
  error "$open supply pins are not connected"
}

# ----------------------------------------------------------------------------
# Outputs
# ----------------------------------------------------------------------------

write_db      $build/final.odb
write_def     $build/final.def
write_verilog $build/final.v

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

set counts {}
foreach inst [$block getInsts] {
  dict incr counts [[$inst getMaster] getType]
}
set lines {}
dict for {type count} $counts {
  lappend lines [format "%-16s %7d" $type $count]
}
set file [open $reports/final_cells.txt w]
foreach line $lines {
  puts "final: $line"
  puts $file $line
}
close $file

set die  [$block getDieArea]
set area [list 0 0 [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]]
save_image -area $area -width 1000 -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} $reports/cluster_routed.png
