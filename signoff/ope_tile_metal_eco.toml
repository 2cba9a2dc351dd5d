# ==============================================================================
# ope_tile_metal_eco.toml : sign-off of the tile after the metal-only ECO
# ==============================================================================
include = "signoff/ope_tile.limits.toml"
design  = "designs/ope_tile_metal_eco.json"
patience = 4

# ------------------------------------------------------------------------------
# Built files
# ------------------------------------------------------------------------------
# The synthesised netlist is the patched RTL's, from the metal-only ECO stage
[files]
synth = "build/tile_metal_eco/synth/ope_tile.v"
odb   = "build/tile_metal_eco/final.odb"
gds   = "build/tile_metal_eco/final.gds"

# ------------------------------------------------------------------------------
# Frozen design
# ------------------------------------------------------------------------------
# The change is made on the routed ECO tile in metal and vias only, with spare
# cells of the base, so every cell, fill included, stays where it was placed.
[frozen]
start = "build/tile_eco/final.odb"
keep  = ["base_layers", "outline", "ports", "pins", "pin_order", "clock_tree"]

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
# Port budgets of the tile
# ------------------------------------------------------------------------------
# The outer edge takes the tighter cluster edge plus the top's port strip and
# buffers; the inner edge faces spine registers a short wire away.
[[timing.port]]
name      = ["*"]
input_ns  = [0.0, 0.4]
output_ns = [0.0, 0.4]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 4

[[timing.port]]
name      = ["outer_in_*"]
input_ns  = [0.0, 0.55]

[[timing.port]]
name      = ["outer_out_*"]
output_ns = [0.0, 0.55]

# ------------------------------------------------------------------------------
# Structure
# ------------------------------------------------------------------------------
[[allow]]
what   = "unread_input"
names  = ["load_data[48]", "load_data[49]", "load_data[50]", "load_data[51]", "load_data[52]", "load_data[53]", "load_data[54]", "load_data[55]", "load_data[56]", "load_data[57]", "load_data[58]", "load_data[59]", "load_data[60]", "load_data[61]", "load_data[62]", "load_data[63]"]
reason = "a load lane carries the 48 data bits in 47:0 and bits 63:48 are ignored"

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flip-flops are swapped in and stitched by the flow after synthesis"

# ------------------------------------------------------------------------------
# Size of the ECO
# ------------------------------------------------------------------------------
# Spare cells are rewired, never added. Measured on tile-metal-eco-r2, the
# stage on the routed ECO tile of tile-eco-r22: 112 spare cells rewired, 0
# cells added, and 313 nets rerouted (275 that the change touched, 3 taken up
# at router worker edges and the nets that the router moved around them).
# The bound on rerouted nets leaves about 10% for a rebuild.
[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "nets_rerouted"
max    = 340
