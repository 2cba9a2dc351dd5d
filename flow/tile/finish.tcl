# ==============================================================================
# finish.tcl : fill, final database, DEF and picture of ope_tile
# ==============================================================================
set out      $::env(TILE_OUT)
set platform $::env(TILE_PLATFORM)
set reports  $out/reports
file mkdir $reports
set_thread_count $::env(TILE_THREADS)

# The frozen tile finishes its Vt swap, an ECO its own route
set start [expr {[info exists ::env(TILE_FINISH_IN)] ? $::env(TILE_FINISH_IN) : "5_2_route.odb"}]
read_db $out/$start
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ------------------------------------------------------------------------------
# Fill
# ------------------------------------------------------------------------------
# Plain fillers only, because decap cells placed after routing can break
# spacing to the routed wires. Every flavour in use needs its own fillers.
set fillers {}
foreach vt $::env(TILE_VT) {
    set flavour [string map {VT ""} $vt]
    lappend fillers FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour
}
filler_placement $fillers
global_connect
check_placement -verbose

# ------------------------------------------------------------------------------
# Outputs
# ------------------------------------------------------------------------------
write_db  $out/final.odb
write_def $out/final.def
write_verilog $out/final.v

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------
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

save_image -width 1200 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    $reports/tile_routed.png
