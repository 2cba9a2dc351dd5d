# ============================================================================
# views.tcl : abstract, timing model and parasitics of the ECO top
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

# One corner a session, because with several loaded every model gets the
# slow corner's clock-to-output.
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

# The SDC is a copy without set_driving_cell, because write_timing_model
# would count the driver into every arc. The SPEF comes before it for the
# port budgets' reference register and again after it for the loads.
read_spef $spef
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]
read_spef $spef

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

write_timing_model -library_name ope_cluster_$corner -cell_name ope_cluster $views/ope_cluster_$corner.lib
puts "views: wrote $views/ope_cluster_$corner.lib"

if {$corner eq "TT"} {
  write_abstract_lef -bloat_occupied_layers $views/ope_cluster.lef
  puts "views: wrote $views/ope_cluster.lef"
}
