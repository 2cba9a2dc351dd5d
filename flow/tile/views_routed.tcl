# ==============================================================================
# views_routed.tcl : abstract and timing model of the routed tile
# ==============================================================================
# One corner per session, because with several corners loaded every model
# gets the slow corner's clock-to-output.
set out      $::env(TILE_OUT)
set root     $::env(TILE_ROOT)
set platform $::env(TILE_PLATFORM)
set corner   $::env(TILE_CORNER)
set views    $out/views
file mkdir $views
set_thread_count $::env(TILE_THREADS)

foreach lib $::env(TILE_LIBS_$corner) {
    read_liberty $lib
}
read_db $out/final.odb
source $platform/setRC.tcl

# Parasitics are extracted and written before the SDC, then read again,
# because a load set after them is timed wrongly until they are.
set spef $views/ope_tile_$corner.spef
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $spef

# The model is written without port drivers, so the top adds its own.
set ::tile_views_no_driver 1
set ::clock_tree_built 1
read_sdc $root/constraints/ope_tile_func.sdc
set_propagated_clock [all_clocks]
read_spef $spef

write_timing_model -library_name ope_tile_$corner -cell_name ope_tile $views/ope_tile_$corner.lib
puts "views: wrote $views/ope_tile_$corner.lib"

if {$corner eq "TT"} {
    write_abstract_lef -bloat_occupied_layers $views/ope_tile.lef
    puts "views: wrote $views/ope_tile.lef"
}
