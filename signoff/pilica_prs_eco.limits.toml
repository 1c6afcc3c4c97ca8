# Pilica-PRS top level with the COMPLETE change: the specification's limits, the same as the top's.
kind = "block"
kit = "asap7"

# Ceiling: twice the planned 15,000 cells of top-level logic.
cells = 30000

[limits]
# 3% at 1.25 times peak power is 2.4% at the peak window's power; the top's share of it.
ir_drop_pct = 1.9

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw = { fakeram_256x64 = 3.0, fakeregfile_64x64 = 2.0 }
from_ns = "peak_start_ns"
to_ns = "peak_end_ns"

[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 0.8888
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = ["cfg_clk"]
modes = ["func"]
period_ns = 1.7776
uncertainty_ns = [0.008, 0.050]

[[timing.clock]]
name = ["shift_clk_p0", "shift_clk_p1", "shift_clk_p2", "shift_clk_p3"]
modes = ["shift", "capture"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.150]

[[timing.port]]
name = ["scan_*"]
modes = ["shift", "capture"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = ["s_re_*"]
modes = ["func"]
input_ns = [0.0, 0.36]
output_ns = [0.0, 0.36]

[[timing.port]]
name = ["m_rpt_*"]
modes = ["func"]
input_ns = [0.0, 0.40]
output_ns = [0.0, 0.40]

[[timing.port]]
name = ["s_axil_*", "irq"]
modes = ["func"]
input_ns = [0.0, 0.80]
output_ns = [0.0, 0.80]

[[timing.port]]
name = ["s_re_*", "m_rpt_*", "s_axil_*", "irq"]
modes = ["shift", "capture"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

[[goal]]
figure = "bench_report_cycles"
max = 12000
