# ============================================================================
# pdn.tcl : cluster power grid, M1 rails to M9 straps
# ============================================================================

set build $::env(CLUSTER_BUILD)
read_db $build/2_2_pins.odb

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Top grid
# ----------------------------------------------------------------------------

# M1 to M6 shapes stop at the tile halos, so the spine and the strips get
# rails and M5/M6 straps of their own while M7 to M9 run over the whole die.
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch  0.54 -offset 0     -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch  0.54 -offset 0     -followpins
add_pdn_stripe -grid top -layer M5 -width 0.120 -pitch  2.16 -offset 0.300 -spacing 0.072
add_pdn_stripe -grid top -layer M6 -width 0.288 -pitch  5.40 -offset 0.513 -spacing 0.096
add_pdn_stripe -grid top -layer M7 -width 0.544 -pitch 10.80 -offset 2.000 -spacing 0.544
# M8 at half the M9 pitch: with each layer's resistance halved in turn on
# cluster-r12's routed grid, the worst VDD drop went from 2.52% to 2.00% for
# M8, 2.28% for M9, 2.30% for M7, 2.50% for V6 and 2.47% for V7 and V8
# together (signoff's own IR script, one run each), so M8 spreads the
# bumps' current least well at 25 um.
add_pdn_stripe -grid top -layer M8 -width 1.600 -pitch 12.50 -offset 5.000 -spacing 1.600
add_pdn_stripe -grid top -layer M9 -width 1.600 -pitch 25.00 -offset 5.000 -spacing 1.600

add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
# pdngen packs V6 and V8 cuts closer than the kit's spacing rules allow.
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# ----------------------------------------------------------------------------
# Tile grid
# ----------------------------------------------------------------------------

# The tiles' supply pins are their M6 straps, reached from the top's M7.
define_pdn_grid -name tiles -macro -cells ope_tile -voltage_domains CORE \
  -halo {1.08 0.54 1.08 0.54}
add_pdn_connect -grid tiles -layers {M6 M7} -cut_pitch 0.078

pdngen

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

foreach net {VDD VSS} {
  check_power_grid -net $net
}

write_db $build/2_3_pdn.odb
