# Pilica-PRS engine partition: the specification's limits.
# The engine's port budgets follow from the top's and are set in the engine's own configuration.
kind = "block"
kit = "asap7"

# Ceiling: twice the planned 28,000 cells of one engine.
cells = 56000

[limits]
# 3% at 1.25 times peak power is 2.4% at the peak window's power; the engine's share of it.
ir_drop_pct = 0.5

[routing]
top_layer = "M6"

[power]
macro_mw = { fakeram_256x128 = 5.0 }
from_ns = "peak_start_ns"
to_ns = "peak_end_ns"

[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 0.8888
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = ["shift_clk"]
modes = ["shift", "capture"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.150]

# Outline fixed at RTL freeze: 160.704 x 105.3 um, the engine's cell area with scan flops
# and its two buffers at 53% utilization.
[[goal]]
figure = "die_area_um2"
max = 16922.2
