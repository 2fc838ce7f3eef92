# Gather slice, hardened once and placed eight times. Figures are the
# specification's. Port budgets belong to the slice's own configuration.
kind = "block"
kit = "asap7"
cells = 48000                     # twice the 24,000-cell estimate

[limits]
ir_drop_pct = 1.0                 # the slice's share of the 3% per rail

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw = { fakeram_256x64 = 4.0, fakeregfile_128x64 = 3.0 }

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

# Outline at RTL freeze: a 1:2 rectangle at 46% starting utilization
# (90.72 x 181.44 um).
[[goal]]
figure = "die_area_um2"
max = 16461
