# ==============================================================================
# views.tcl : abstract and timing model of the placed tile
# ==============================================================================
# One corner per session, because with several corners loaded every model
# gets the slow corner's clock-to-output.
set out    $::env(TILE_OUT)
set root   $::env(TILE_ROOT)
set corner $::env(TILE_CORNER)
set views  $out/views
file mkdir $views
set_thread_count $::env(TILE_THREADS)

foreach lib $::env(TILE_LIBS_$corner) {
    read_liberty $lib
}
read_db $out/3_3_place.odb
source $::env(TILE_PLATFORM)/setRC.tcl

# The model is written without port drivers, so the top adds its own.
set ::tile_views_no_driver 1
read_sdc $root/constraints/ope_tile_func.sdc
estimate_parasitics -placement

write_timing_model -library_name ope_tile_$corner -cell_name ope_tile $views/ope_tile_$corner.lib
puts "views: wrote $views/ope_tile_$corner.lib"

if {$corner eq "TT"} {
    write_abstract_lef -bloat_occupied_layers $views/ope_tile.lef
    puts "views: wrote $views/ope_tile.lef"
}
