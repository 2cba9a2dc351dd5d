# ============================================================================
# extract.tcl : parasitics of one cluster database
# ============================================================================

set platform $::env(PLATFORM_DIR)
set_thread_count $::env(CLUSTER_ECO_THREADS)

read_db $::env(CLUSTER_ECO_DB)

# Platform rules, as the cluster's own repair stage extracts
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(CLUSTER_ECO_SPEF)
puts "extract: wrote $::env(CLUSTER_ECO_SPEF)"
