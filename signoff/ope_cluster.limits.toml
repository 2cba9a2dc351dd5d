kind = "block"
kit = "asap7"
cells = 28000

[limits]
ir_drop_pct = 2.5

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["axi_clk"]
modes = ["func"]
period_ns = 2.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["core_clk", "axi_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.port]]
name = ["west_in_*"]
modes = ["func"]
input_ns = [0.0, 0.5]

[[timing.port]]
name = ["west_out_*"]
modes = ["func"]
output_ns = [0.0, 0.5]

[[timing.port]]
name = ["east_in_*"]
modes = ["func"]
input_ns = [0.0, 0.4]

[[timing.port]]
name = ["east_out_*"]
modes = ["func"]
output_ns = [0.0, 0.4]

[[timing.port]]
name = ["load_*"]
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

[[timing.port]]
name = ["result_*"]
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

[[timing.port]]
name = ["s_axi_*", "irq"]
modes = ["func"]
input_ns = [0.0, 0.9]
output_ns = [0.0, 0.9]

# Even mix of 4x4 and 8x8 products: 12.8 at four MACs a tile, in proportion
# at the two MACs that trial synthesis set
[[goal]]
figure = "bench_macs_per_cycle"
min = 6.4

# Frozen outline: 196.344 um x 344.790 um, built from the tile outline
[[goal]]
figure = "die_area_um2"
max = 67698.0
