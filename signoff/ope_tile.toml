# ==============================================================================
# ope_tile.toml : sign-off configuration of the hardened tile
# ==============================================================================
include = "signoff/ope_tile.limits.toml"
design  = "designs/ope_tile.json"
patience = 4

# ------------------------------------------------------------------------------
# Built files
# ------------------------------------------------------------------------------
[files]
synth = "build/ope_tile/synth/ope_tile.v"
odb   = "build/ope_tile/final.odb"
gds   = "build/ope_tile/final.gds"

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------
[[macro]]
name = "fakeram_256x64"

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/ope_tile_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/ope_tile_shift.sdc"]

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flip-flops are swapped in and stitched by the flow after synthesis"
