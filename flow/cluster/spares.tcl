# ============================================================================
# spares.tcl : spare-cell groups of the cluster top
# ============================================================================

set build $::env(CLUSTER_BUILD)
read_db $build/2_3_pdn.odb
file mkdir $build/reports

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------

# The south band and the row gap hold one line of groups each, so their
# columns stand 12.25 um apart, less than a quarter of the 50 um window that
# the reach spans.
source flow/common/spares.tcl
spares::insert 12.25 12.5 $::env(CLUSTER_SPARE_FLAVOUR) $build/reports/spares.txt

write_db $build/2_floorplan.odb
