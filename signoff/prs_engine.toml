# Pilica-PRS engine partition
include = "signoff/prs_engine.limits.toml"
design = "designs/prs_engine.json"

# Release 1.4: the engine's hold cells taken at their causes, so its area and
# power stay under release 1.3's, with sign-off setup at SS no lower than its
# lowest so far and hold at FF no lower than release 1.3's
[[goal]]
figure = "cell_area_um2"
max = 6100

[[goal]]
figure = "power_mw"
max = 31.1

[[goal]]
figure = "setup_slack_ns"
min = 0.0228

[[goal]]
figure = "hold_slack_ns"
min = 0.0061

[files]
synth = "build/prs_engine/1_synth.v"
def = "build/prs_engine/final.def"
gds = "build/prs_engine/final.gds"

# modes
[[mode]]
name = "func"
sdc = ["constraints/prs_engine/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/prs_engine/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/prs_engine/capture.sdc"]

# bin buffers, with the kit's LEF and Liberty
[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.sv"]

# the top's memories, which the testbench around the engine needs
[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.sv"]

# port budgets, derived from the top's in constraints/prs_engine
# The data inputs' minimum is the window in which the top clocks the taps that launch them.
[[timing.port]]
name = ["re_*", "ctx_*"]
modes = ["func"]
input_ns = [0.045, 0.4444]

[[timing.port]]
name = ["ret_*", "lane_free*"]
modes = ["func"]
input_ns = [0.0, 0.4444]
output_ns = [0.0, 0.4444]

[[timing.port]]
name = ["re_*", "ctx_*"]
modes = ["shift", "capture"]
input_ns = [0.045, 4.375]

[[timing.port]]
name = ["ret_*", "lane_free*"]
modes = ["shift", "capture"]
input_ns = [0.0, 4.375]
output_ns = [0.0, 4.375]

[[timing.port]]
name = ["scan_*"]
modes = ["shift", "capture"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]

# The chains carry nothing in functional mode, so their ports get a token budget there.
[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_ns = [0.0, 0.001]
output_ns = [0.0, 0.001]

[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

# scan
[[inserted]]
hold = { test_scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops become scan flops and are stitched by location during layout; the RTL ties the scan outputs low"

# A context beat carries the configuration in bits 40 to 0 and the tracking word in bits 56 to 0.
# The lane keeps bits 51 to 0 of the tracking word, to write it back unchanged when it abandons an
# occasion; bits 56 to 52 are reserved, and bits 61 to 57 carry nothing in any beat.
[[allow]]
what = "unread_input"
names = ["ctx_data[52]", "ctx_data[53]", "ctx_data[54]", "ctx_data[55]", "ctx_data[56]", "ctx_data[57]", "ctx_data[58]", "ctx_data[59]", "ctx_data[60]", "ctx_data[61]"]
reason = "context beat bits 61 to 52 are reserved or carry nothing, and no lane needs them"

# reset
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "asynchronous core reset, synchronized inside by prs_reset_sync"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift", "capture"]
reason = "test mode passes the reset around its synchronizer, and the tester changes it only in cycles that pulse no phase"

# the engine at its own ports, against the model
[[extra_bench]]
top = "prs_engine_tb"
files = ["tb/cells/ICGx1_ASAP7_75t_L.sv", "tb/prs_engine_tb.sv"]
plusargs = ["+test=pair", "+test=backpressure", "+test=reset", "+test=testmode"]

[power]
workload = "test=workload"
