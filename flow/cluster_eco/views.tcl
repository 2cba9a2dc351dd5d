# ============================================================================
# views.tcl : abstract and parasitics of the ECO top
# ============================================================================

set root     $::env(CLUSTER_ROOT)
set platform $::env(PLATFORM_DIR)
set corner   $::env(HANDOFF_CORNER)
set views    $::env(HANDOFF_VIEWS)
file mkdir $views
set_thread_count $::env(HANDOFF_THREADS)

# ----------------------------------------------------------------------------
# Libraries, design and parasitics
# ----------------------------------------------------------------------------

suppress_message STA 1212
set lib_dir $platform/lib/NLDM
foreach vt {RVT LVT} {
  foreach lib [lsort [glob $lib_dir/asap7sc7p5t_*_${vt}_${corner}_nldm_2\[0-2\]*.lib*]] {
    read_liberty $lib
  }
}
read_liberty $::env(HANDOFF_TILE_VIEWS)/ope_tile_$corner.lib

read_db $::env(HANDOFF_DB)
source $platform/setRC.tcl
set_wire_rc -clock -layer M5

set spef $views/ope_cluster_$corner.spef
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $spef
puts "views: wrote $spef"

# The timing model is written by flow/cluster_eco/model.tcl, flat with the
# tiles, from the parasitics written here.
if {$corner eq "TT"} {
  write_abstract_lef -bloat_occupied_layers $views/ope_cluster.lef
  puts "views: wrote $views/ope_cluster.lef"
}
