# ==============================================================================
# pdn.tcl : power grid of ope_tile, M1 to M6
# ==============================================================================

# ------------------------------------------------------------------------------
# Supply nets
# ------------------------------------------------------------------------------
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ------------------------------------------------------------------------------
# Standard cell grid
# ------------------------------------------------------------------------------
# The M6 straps are the tile's supply pins, which the top reaches from M7.
define_pdn_grid -name tile -voltage_domains CORE -pins M6
add_pdn_stripe -grid tile -layer M1 -width 0.018 -pitch 0.54 -offset 0     -followpins
add_pdn_stripe -grid tile -layer M2 -width 0.018 -pitch 0.54 -offset 0     -followpins
# M5 straps every 2.7 um, because at 5.4 um the M1 and M2 rails carried the
# clock root buffers' current 4 um to the next strap and VSS dropped 0.54%.
# The first pair starts 1.35 um in, because a via stack at 0.3 um shorted to
# an M4 pin on the outer edge.
add_pdn_stripe -grid tile -layer M5 -width 0.120 -pitch 2.70 -offset 1.350 -spacing 0.072
add_pdn_stripe -grid tile -layer M6 -width 0.288 -pitch 5.40 -offset 0.513 -spacing 0.096 -extend_to_boundary
add_pdn_connect -grid tile -layers {M1 M2}
add_pdn_connect -grid tile -layers {M2 M5}
add_pdn_connect -grid tile -layers {M5 M6}

# ------------------------------------------------------------------------------
# Bank grid
# ------------------------------------------------------------------------------
# Each bank has its supply on horizontal M4 strips across its full width. M5
# straps over the bank take them up to the M6 straps.
define_pdn_grid -name bank -macro -cells fakeram_256x64 -voltage_domains CORE \
    -halo {2.0 2.0 2.0 2.0}
add_pdn_stripe -grid bank -layer M5 -width 0.120 -pitch 2.70 -offset 1.000 -spacing 0.072
add_pdn_connect -grid bank -layers {M4 M5}
add_pdn_connect -grid bank -layers {M5 M6}

pdngen

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------
foreach net {VDD VSS} {
    check_power_grid -net $net
}
