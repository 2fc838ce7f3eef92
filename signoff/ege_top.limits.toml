# Mistle-EGE subsystem top. Figures are the specification's.
kind = "block"
kit = "asap7"
cells = 32000                     # twice the 16,000-cell estimate of the shared logic

[limits]
ir_drop_pct = 2.0                 # the top's share of the 3% per rail

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.888                 # 1.125 GHz at SS, 0.63 V, 100 C
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = ["ring_clk"]
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = ["clk", "ring_clk"]
modes = ["shift"]
period_ns = 10.0                  # scan shift at 100 MHz
uncertainty_ns = [0.008, 0.027]

[[timing.port]]
name = ["idx_*"]
modes = ["func", "shift"]
input_ns = [0.0, 0.48]
output_ns = [0.0, 0.48]

[[timing.port]]
name = ["axi_*"]
modes = ["func", "shift"]
input_ns = [0.0, 0.36]
output_ns = [0.0, 0.36]

[[timing.port]]
name = ["tile_*"]
modes = ["func", "shift"]
input_ns = [0.0, 0.40]
output_ns = [0.0, 0.40]

[[timing.port]]
name = ["ring_in_*", "ring_out_*"]
modes = ["func", "shift"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]

[[timing.port]]
name = ["scan_*"]
modes = ["func", "shift"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[goal]]
figure = "bench_rows_per_kcycle"  # FIGURE rows_per_kcycle, sustained workload on directory hits
min = 2000                        # 2 rows a cycle, 2.25 billion rows/s at 1.125 GHz

# Outline at RTL freeze: eight slices of 90.72 x 181.44 um, seven channels at
# their 12 um limit and the end blocks of the frozen floorplan
# (884.064 x 182.25 um).
[[goal]]
figure = "die_area_um2"
max = 161121
