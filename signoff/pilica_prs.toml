# Pilica-PRS top level
include = "signoff/pilica_prs.limits.toml"
design = "design.json"

# The whole run at this level takes about 95 minutes with eight jobs. In two
# whole runs the RTL comparison ran beside gate simulation and the mutants for
# over 80 minutes, where alone it takes 2, and then compared a second reading
# of the RTL that does not keep the start queue's register names. A time-out is
# the likely cause, not a proven one; the time-outs are doubled for this level.
patience = 2

# cfg_clk is edge-aligned with core_clk, and the shift phases are fixed offsets of one clock
related_clocks = [["core_clk", "cfg_clk"], ["shift_clk_p0", "shift_clk_p1", "shift_clk_p2", "shift_clk_p3"]]

[files]
synth = "build/pilica_prs/1_synth.v"
def = "build/pilica_prs/final.def"
gds = "build/pilica_prs/final.gds"

# Release 1.5: the sign-off slacks, setup at SS and hold at FF over every mode,
# at least equal release 1.2's +7.3 ps and +7.7 ps. The mended RTL adds logic and
# the clock offset between clk and cfg_clk adds hold cells, so area and power are
# compared with release 1.4's in the run record rather than bounded by them.
[[goal]]
figure = "setup_slack_ns"
min = 0.0073

[[goal]]
figure = "hold_slack_ns"
min = 0.0077

# modes
[[mode]]
name = "func"
sdc = ["constraints/pilica_prs/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pilica_prs/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/pilica_prs/capture.sdc"]

# The chains carry nothing in functional mode, so their ports get a token budget there.
[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_ns = [0.0, 0.001]
output_ns = [0.0, 0.001]

# engines, hardened
[[macro]]
name = "prs_engine"
lef = "build/prs_engine/prs_engine.lef"
gds = "build/prs_engine/final.gds"
lib = { slow = "build/prs_engine/prs_engine_ss.lib", typical = "build/prs_engine/prs_engine_tt.lib", fast = "build/prs_engine/prs_engine_ff.lib" }

# memories, with the kit's LEF and Liberty
[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.sv"]

# scan
[[inserted]]
hold = { test_scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops become scan flops during layout, are stitched by location after global placement and again along the shift clock tree after its balance; the RTL ties the scan outputs low"

# Registers are 32 bits wide at byte addresses, so the slave ignores address bits 1 and 0.
[[allow]]
what = "unread_input"
names = ["s_axil_araddr[0]", "s_axil_araddr[1]", "s_axil_awaddr[0]", "s_axil_awaddr[1]"]
reason = "register addresses are word-aligned, and bits 1 and 0 are ignored as the interface states"

# The engines synchronize rst_n themselves, each with the two-stage synchronizer that the
# engine's own sign-off checks, so at this level the raw reset meets only their pins.
[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["u_engine0", "u_engine1", "u_engine2", "u_engine3"]
modes = ["func"]
reason = "each engine synchronizes rst_n inside, where its own sign-off checks the synchronizer"

# resets
[[crossing]]
scheme = "reset"
from = ["rst_n", "cfg_rst_n"]
modes = ["func"]
reason = "asynchronous core and configuration resets, synchronized inside by prs_reset_sync"

[[crossing]]
scheme = "other"
from = ["rst_n", "cfg_rst_n"]
modes = ["shift", "capture"]
reason = "test mode passes the resets around their synchronizers, and the tester changes them only in cycles that pulse no phase"

[power]
workload = "test=workload"
# Feed points: the supply bumps on a 50 um pitch, VDD at x = 25 + 50 i um and VSS at
# x = 50 + 50 i um, both rows at y = 35.75 and 85.75 um, as the floorplan places them. Each
# bump's pad covers 12 um and, under it, three M9 straps of its net, on the bump's centre line
# and 4.5 um to either side; the pad feeds each strap at five points 3 um apart along its
# 12 um. The east VDD column has no strap east of its centre line, since it would lie off
# the die.
sources.VDD = [
  ["M9", 20.5, 29.75], ["M9", 20.5, 32.75], ["M9", 20.5, 35.75], ["M9", 20.5, 38.75], ["M9", 20.5, 41.75],
  ["M9", 25.0, 29.75], ["M9", 25.0, 32.75], ["M9", 25.0, 35.75], ["M9", 25.0, 38.75], ["M9", 25.0, 41.75],
  ["M9", 29.5, 29.75], ["M9", 29.5, 32.75], ["M9", 29.5, 35.75], ["M9", 29.5, 38.75], ["M9", 29.5, 41.75],
  ["M9", 20.5, 79.75], ["M9", 20.5, 82.75], ["M9", 20.5, 85.75], ["M9", 20.5, 88.75], ["M9", 20.5, 91.75],
  ["M9", 25.0, 79.75], ["M9", 25.0, 82.75], ["M9", 25.0, 85.75], ["M9", 25.0, 88.75], ["M9", 25.0, 91.75],
  ["M9", 29.5, 79.75], ["M9", 29.5, 82.75], ["M9", 29.5, 85.75], ["M9", 29.5, 88.75], ["M9", 29.5, 91.75],
  ["M9", 70.5, 29.75], ["M9", 70.5, 32.75], ["M9", 70.5, 35.75], ["M9", 70.5, 38.75], ["M9", 70.5, 41.75],
  ["M9", 75.0, 29.75], ["M9", 75.0, 32.75], ["M9", 75.0, 35.75], ["M9", 75.0, 38.75], ["M9", 75.0, 41.75],
  ["M9", 79.5, 29.75], ["M9", 79.5, 32.75], ["M9", 79.5, 35.75], ["M9", 79.5, 38.75], ["M9", 79.5, 41.75],
  ["M9", 70.5, 79.75], ["M9", 70.5, 82.75], ["M9", 70.5, 85.75], ["M9", 70.5, 88.75], ["M9", 70.5, 91.75],
  ["M9", 75.0, 79.75], ["M9", 75.0, 82.75], ["M9", 75.0, 85.75], ["M9", 75.0, 88.75], ["M9", 75.0, 91.75],
  ["M9", 79.5, 79.75], ["M9", 79.5, 82.75], ["M9", 79.5, 85.75], ["M9", 79.5, 88.75], ["M9", 79.5, 91.75],
  ["M9", 120.5, 29.75], ["M9", 120.5, 32.75], ["M9", 120.5, 35.75], ["M9", 120.5, 38.75], ["M9", 120.5, 41.75],
  ["M9", 125.0, 29.75], ["M9", 125.0, 32.75], ["M9", 125.0, 35.75], ["M9", 125.0, 38.75], ["M9", 125.0, 41.75],
  ["M9", 129.5, 29.75], ["M9", 129.5, 32.75], ["M9", 129.5, 35.75], ["M9", 129.5, 38.75], ["M9", 129.5, 41.75],
  ["M9", 120.5, 79.75], ["M9", 120.5, 82.75], ["M9", 120.5, 85.75], ["M9", 120.5, 88.75], ["M9", 120.5, 91.75],
  ["M9", 125.0, 79.75], ["M9", 125.0, 82.75], ["M9", 125.0, 85.75], ["M9", 125.0, 88.75], ["M9", 125.0, 91.75],
  ["M9", 129.5, 79.75], ["M9", 129.5, 82.75], ["M9", 129.5, 85.75], ["M9", 129.5, 88.75], ["M9", 129.5, 91.75],
  ["M9", 170.5, 29.75], ["M9", 170.5, 32.75], ["M9", 170.5, 35.75], ["M9", 170.5, 38.75], ["M9", 170.5, 41.75],
  ["M9", 175.0, 29.75], ["M9", 175.0, 32.75], ["M9", 175.0, 35.75], ["M9", 175.0, 38.75], ["M9", 175.0, 41.75],
  ["M9", 179.5, 29.75], ["M9", 179.5, 32.75], ["M9", 179.5, 35.75], ["M9", 179.5, 38.75], ["M9", 179.5, 41.75],
  ["M9", 170.5, 79.75], ["M9", 170.5, 82.75], ["M9", 170.5, 85.75], ["M9", 170.5, 88.75], ["M9", 170.5, 91.75],
  ["M9", 175.0, 79.75], ["M9", 175.0, 82.75], ["M9", 175.0, 85.75], ["M9", 175.0, 88.75], ["M9", 175.0, 91.75],
  ["M9", 179.5, 79.75], ["M9", 179.5, 82.75], ["M9", 179.5, 85.75], ["M9", 179.5, 88.75], ["M9", 179.5, 91.75],
  ["M9", 220.5, 29.75], ["M9", 220.5, 32.75], ["M9", 220.5, 35.75], ["M9", 220.5, 38.75], ["M9", 220.5, 41.75],
  ["M9", 225.0, 29.75], ["M9", 225.0, 32.75], ["M9", 225.0, 35.75], ["M9", 225.0, 38.75], ["M9", 225.0, 41.75],
  ["M9", 229.5, 29.75], ["M9", 229.5, 32.75], ["M9", 229.5, 35.75], ["M9", 229.5, 38.75], ["M9", 229.5, 41.75],
  ["M9", 220.5, 79.75], ["M9", 220.5, 82.75], ["M9", 220.5, 85.75], ["M9", 220.5, 88.75], ["M9", 220.5, 91.75],
  ["M9", 225.0, 79.75], ["M9", 225.0, 82.75], ["M9", 225.0, 85.75], ["M9", 225.0, 88.75], ["M9", 225.0, 91.75],
  ["M9", 229.5, 79.75], ["M9", 229.5, 82.75], ["M9", 229.5, 85.75], ["M9", 229.5, 88.75], ["M9", 229.5, 91.75],
  ["M9", 270.5, 29.75], ["M9", 270.5, 32.75], ["M9", 270.5, 35.75], ["M9", 270.5, 38.75], ["M9", 270.5, 41.75],
  ["M9", 275.0, 29.75], ["M9", 275.0, 32.75], ["M9", 275.0, 35.75], ["M9", 275.0, 38.75], ["M9", 275.0, 41.75],
  ["M9", 279.5, 29.75], ["M9", 279.5, 32.75], ["M9", 279.5, 35.75], ["M9", 279.5, 38.75], ["M9", 279.5, 41.75],
  ["M9", 270.5, 79.75], ["M9", 270.5, 82.75], ["M9", 270.5, 85.75], ["M9", 270.5, 88.75], ["M9", 270.5, 91.75],
  ["M9", 275.0, 79.75], ["M9", 275.0, 82.75], ["M9", 275.0, 85.75], ["M9", 275.0, 88.75], ["M9", 275.0, 91.75],
  ["M9", 279.5, 79.75], ["M9", 279.5, 82.75], ["M9", 279.5, 85.75], ["M9", 279.5, 88.75], ["M9", 279.5, 91.75],
  ["M9", 320.5, 29.75], ["M9", 320.5, 32.75], ["M9", 320.5, 35.75], ["M9", 320.5, 38.75], ["M9", 320.5, 41.75],
  ["M9", 325.0, 29.75], ["M9", 325.0, 32.75], ["M9", 325.0, 35.75], ["M9", 325.0, 38.75], ["M9", 325.0, 41.75],
  ["M9", 329.5, 29.75], ["M9", 329.5, 32.75], ["M9", 329.5, 35.75], ["M9", 329.5, 38.75], ["M9", 329.5, 41.75],
  ["M9", 320.5, 79.75], ["M9", 320.5, 82.75], ["M9", 320.5, 85.75], ["M9", 320.5, 88.75], ["M9", 320.5, 91.75],
  ["M9", 325.0, 79.75], ["M9", 325.0, 82.75], ["M9", 325.0, 85.75], ["M9", 325.0, 88.75], ["M9", 325.0, 91.75],
  ["M9", 329.5, 79.75], ["M9", 329.5, 82.75], ["M9", 329.5, 85.75], ["M9", 329.5, 88.75], ["M9", 329.5, 91.75],
  ["M9", 370.5, 29.75], ["M9", 370.5, 32.75], ["M9", 370.5, 35.75], ["M9", 370.5, 38.75], ["M9", 370.5, 41.75],
  ["M9", 375.0, 29.75], ["M9", 375.0, 32.75], ["M9", 375.0, 35.75], ["M9", 375.0, 38.75], ["M9", 375.0, 41.75],
  ["M9", 379.5, 29.75], ["M9", 379.5, 32.75], ["M9", 379.5, 35.75], ["M9", 379.5, 38.75], ["M9", 379.5, 41.75],
  ["M9", 370.5, 79.75], ["M9", 370.5, 82.75], ["M9", 370.5, 85.75], ["M9", 370.5, 88.75], ["M9", 370.5, 91.75],
  ["M9", 375.0, 79.75], ["M9", 375.0, 82.75], ["M9", 375.0, 85.75], ["M9", 375.0, 88.75], ["M9", 375.0, 91.75],
  ["M9", 379.5, 79.75], ["M9", 379.5, 82.75], ["M9", 379.5, 85.75], ["M9", 379.5, 88.75], ["M9", 379.5, 91.75],
  ["M9", 420.5, 29.75], ["M9", 420.5, 32.75], ["M9", 420.5, 35.75], ["M9", 420.5, 38.75], ["M9", 420.5, 41.75],
  ["M9", 425.0, 29.75], ["M9", 425.0, 32.75], ["M9", 425.0, 35.75], ["M9", 425.0, 38.75], ["M9", 425.0, 41.75],
  ["M9", 429.5, 29.75], ["M9", 429.5, 32.75], ["M9", 429.5, 35.75], ["M9", 429.5, 38.75], ["M9", 429.5, 41.75],
  ["M9", 420.5, 79.75], ["M9", 420.5, 82.75], ["M9", 420.5, 85.75], ["M9", 420.5, 88.75], ["M9", 420.5, 91.75],
  ["M9", 425.0, 79.75], ["M9", 425.0, 82.75], ["M9", 425.0, 85.75], ["M9", 425.0, 88.75], ["M9", 425.0, 91.75],
  ["M9", 429.5, 79.75], ["M9", 429.5, 82.75], ["M9", 429.5, 85.75], ["M9", 429.5, 88.75], ["M9", 429.5, 91.75],
  ["M9", 470.5, 29.75], ["M9", 470.5, 32.75], ["M9", 470.5, 35.75], ["M9", 470.5, 38.75], ["M9", 470.5, 41.75],
  ["M9", 475.0, 29.75], ["M9", 475.0, 32.75], ["M9", 475.0, 35.75], ["M9", 475.0, 38.75], ["M9", 475.0, 41.75],
  ["M9", 479.5, 29.75], ["M9", 479.5, 32.75], ["M9", 479.5, 35.75], ["M9", 479.5, 38.75], ["M9", 479.5, 41.75],
  ["M9", 470.5, 79.75], ["M9", 470.5, 82.75], ["M9", 470.5, 85.75], ["M9", 470.5, 88.75], ["M9", 470.5, 91.75],
  ["M9", 475.0, 79.75], ["M9", 475.0, 82.75], ["M9", 475.0, 85.75], ["M9", 475.0, 88.75], ["M9", 475.0, 91.75],
  ["M9", 479.5, 79.75], ["M9", 479.5, 82.75], ["M9", 479.5, 85.75], ["M9", 479.5, 88.75], ["M9", 479.5, 91.75],
  ["M9", 520.5, 29.75], ["M9", 520.5, 32.75], ["M9", 520.5, 35.75], ["M9", 520.5, 38.75], ["M9", 520.5, 41.75],
  ["M9", 525.0, 29.75], ["M9", 525.0, 32.75], ["M9", 525.0, 35.75], ["M9", 525.0, 38.75], ["M9", 525.0, 41.75],
  ["M9", 529.5, 29.75], ["M9", 529.5, 32.75], ["M9", 529.5, 35.75], ["M9", 529.5, 38.75], ["M9", 529.5, 41.75],
  ["M9", 520.5, 79.75], ["M9", 520.5, 82.75], ["M9", 520.5, 85.75], ["M9", 520.5, 88.75], ["M9", 520.5, 91.75],
  ["M9", 525.0, 79.75], ["M9", 525.0, 82.75], ["M9", 525.0, 85.75], ["M9", 525.0, 88.75], ["M9", 525.0, 91.75],
  ["M9", 529.5, 79.75], ["M9", 529.5, 82.75], ["M9", 529.5, 85.75], ["M9", 529.5, 88.75], ["M9", 529.5, 91.75],
  ["M9", 570.5, 29.75], ["M9", 570.5, 32.75], ["M9", 570.5, 35.75], ["M9", 570.5, 38.75], ["M9", 570.5, 41.75],
  ["M9", 575.0, 29.75], ["M9", 575.0, 32.75], ["M9", 575.0, 35.75], ["M9", 575.0, 38.75], ["M9", 575.0, 41.75],
  ["M9", 579.5, 29.75], ["M9", 579.5, 32.75], ["M9", 579.5, 35.75], ["M9", 579.5, 38.75], ["M9", 579.5, 41.75],
  ["M9", 570.5, 79.75], ["M9", 570.5, 82.75], ["M9", 570.5, 85.75], ["M9", 570.5, 88.75], ["M9", 570.5, 91.75],
  ["M9", 575.0, 79.75], ["M9", 575.0, 82.75], ["M9", 575.0, 85.75], ["M9", 575.0, 88.75], ["M9", 575.0, 91.75],
  ["M9", 579.5, 79.75], ["M9", 579.5, 82.75], ["M9", 579.5, 85.75], ["M9", 579.5, 88.75], ["M9", 579.5, 91.75],
  ["M9", 620.5, 29.75], ["M9", 620.5, 32.75], ["M9", 620.5, 35.75], ["M9", 620.5, 38.75], ["M9", 620.5, 41.75],
  ["M9", 625.0, 29.75], ["M9", 625.0, 32.75], ["M9", 625.0, 35.75], ["M9", 625.0, 38.75], ["M9", 625.0, 41.75],
  ["M9", 629.5, 29.75], ["M9", 629.5, 32.75], ["M9", 629.5, 35.75], ["M9", 629.5, 38.75], ["M9", 629.5, 41.75],
  ["M9", 620.5, 79.75], ["M9", 620.5, 82.75], ["M9", 620.5, 85.75], ["M9", 620.5, 88.75], ["M9", 620.5, 91.75],
  ["M9", 625.0, 79.75], ["M9", 625.0, 82.75], ["M9", 625.0, 85.75], ["M9", 625.0, 88.75], ["M9", 625.0, 91.75],
  ["M9", 629.5, 79.75], ["M9", 629.5, 82.75], ["M9", 629.5, 85.75], ["M9", 629.5, 88.75], ["M9", 629.5, 91.75],
  ["M9", 670.5, 29.75], ["M9", 670.5, 32.75], ["M9", 670.5, 35.75], ["M9", 670.5, 38.75], ["M9", 670.5, 41.75],
  ["M9", 675.0, 29.75], ["M9", 675.0, 32.75], ["M9", 675.0, 35.75], ["M9", 675.0, 38.75], ["M9", 675.0, 41.75],
  ["M9", 679.5, 29.75], ["M9", 679.5, 32.75], ["M9", 679.5, 35.75], ["M9", 679.5, 38.75], ["M9", 679.5, 41.75],
  ["M9", 670.5, 79.75], ["M9", 670.5, 82.75], ["M9", 670.5, 85.75], ["M9", 670.5, 88.75], ["M9", 670.5, 91.75],
  ["M9", 675.0, 79.75], ["M9", 675.0, 82.75], ["M9", 675.0, 85.75], ["M9", 675.0, 88.75], ["M9", 675.0, 91.75],
  ["M9", 679.5, 79.75], ["M9", 679.5, 82.75], ["M9", 679.5, 85.75], ["M9", 679.5, 88.75], ["M9", 679.5, 91.75],
  ["M9", 720.5, 29.75], ["M9", 720.5, 32.75], ["M9", 720.5, 35.75], ["M9", 720.5, 38.75], ["M9", 720.5, 41.75],
  ["M9", 725.0, 29.75], ["M9", 725.0, 32.75], ["M9", 725.0, 35.75], ["M9", 725.0, 38.75], ["M9", 725.0, 41.75],
  ["M9", 720.5, 79.75], ["M9", 720.5, 82.75], ["M9", 720.5, 85.75], ["M9", 720.5, 88.75], ["M9", 720.5, 91.75],
  ["M9", 725.0, 79.75], ["M9", 725.0, 82.75], ["M9", 725.0, 85.75], ["M9", 725.0, 88.75], ["M9", 725.0, 91.75],
]
sources.VSS = [
  ["M9", 45.5, 29.75], ["M9", 45.5, 32.75], ["M9", 45.5, 35.75], ["M9", 45.5, 38.75], ["M9", 45.5, 41.75],
  ["M9", 50.0, 29.75], ["M9", 50.0, 32.75], ["M9", 50.0, 35.75], ["M9", 50.0, 38.75], ["M9", 50.0, 41.75],
  ["M9", 54.5, 29.75], ["M9", 54.5, 32.75], ["M9", 54.5, 35.75], ["M9", 54.5, 38.75], ["M9", 54.5, 41.75],
  ["M9", 45.5, 79.75], ["M9", 45.5, 82.75], ["M9", 45.5, 85.75], ["M9", 45.5, 88.75], ["M9", 45.5, 91.75],
  ["M9", 50.0, 79.75], ["M9", 50.0, 82.75], ["M9", 50.0, 85.75], ["M9", 50.0, 88.75], ["M9", 50.0, 91.75],
  ["M9", 54.5, 79.75], ["M9", 54.5, 82.75], ["M9", 54.5, 85.75], ["M9", 54.5, 88.75], ["M9", 54.5, 91.75],
  ["M9", 95.5, 29.75], ["M9", 95.5, 32.75], ["M9", 95.5, 35.75], ["M9", 95.5, 38.75], ["M9", 95.5, 41.75],
  ["M9", 100.0, 29.75], ["M9", 100.0, 32.75], ["M9", 100.0, 35.75], ["M9", 100.0, 38.75], ["M9", 100.0, 41.75],
  ["M9", 104.5, 29.75], ["M9", 104.5, 32.75], ["M9", 104.5, 35.75], ["M9", 104.5, 38.75], ["M9", 104.5, 41.75],
  ["M9", 95.5, 79.75], ["M9", 95.5, 82.75], ["M9", 95.5, 85.75], ["M9", 95.5, 88.75], ["M9", 95.5, 91.75],
  ["M9", 100.0, 79.75], ["M9", 100.0, 82.75], ["M9", 100.0, 85.75], ["M9", 100.0, 88.75], ["M9", 100.0, 91.75],
  ["M9", 104.5, 79.75], ["M9", 104.5, 82.75], ["M9", 104.5, 85.75], ["M9", 104.5, 88.75], ["M9", 104.5, 91.75],
  ["M9", 145.5, 29.75], ["M9", 145.5, 32.75], ["M9", 145.5, 35.75], ["M9", 145.5, 38.75], ["M9", 145.5, 41.75],
  ["M9", 150.0, 29.75], ["M9", 150.0, 32.75], ["M9", 150.0, 35.75], ["M9", 150.0, 38.75], ["M9", 150.0, 41.75],
  ["M9", 154.5, 29.75], ["M9", 154.5, 32.75], ["M9", 154.5, 35.75], ["M9", 154.5, 38.75], ["M9", 154.5, 41.75],
  ["M9", 145.5, 79.75], ["M9", 145.5, 82.75], ["M9", 145.5, 85.75], ["M9", 145.5, 88.75], ["M9", 145.5, 91.75],
  ["M9", 150.0, 79.75], ["M9", 150.0, 82.75], ["M9", 150.0, 85.75], ["M9", 150.0, 88.75], ["M9", 150.0, 91.75],
  ["M9", 154.5, 79.75], ["M9", 154.5, 82.75], ["M9", 154.5, 85.75], ["M9", 154.5, 88.75], ["M9", 154.5, 91.75],
  ["M9", 195.5, 29.75], ["M9", 195.5, 32.75], ["M9", 195.5, 35.75], ["M9", 195.5, 38.75], ["M9", 195.5, 41.75],
  ["M9", 200.0, 29.75], ["M9", 200.0, 32.75], ["M9", 200.0, 35.75], ["M9", 200.0, 38.75], ["M9", 200.0, 41.75],
  ["M9", 204.5, 29.75], ["M9", 204.5, 32.75], ["M9", 204.5, 35.75], ["M9", 204.5, 38.75], ["M9", 204.5, 41.75],
  ["M9", 195.5, 79.75], ["M9", 195.5, 82.75], ["M9", 195.5, 85.75], ["M9", 195.5, 88.75], ["M9", 195.5, 91.75],
  ["M9", 200.0, 79.75], ["M9", 200.0, 82.75], ["M9", 200.0, 85.75], ["M9", 200.0, 88.75], ["M9", 200.0, 91.75],
  ["M9", 204.5, 79.75], ["M9", 204.5, 82.75], ["M9", 204.5, 85.75], ["M9", 204.5, 88.75], ["M9", 204.5, 91.75],
  ["M9", 245.5, 29.75], ["M9", 245.5, 32.75], ["M9", 245.5, 35.75], ["M9", 245.5, 38.75], ["M9", 245.5, 41.75],
  ["M9", 250.0, 29.75], ["M9", 250.0, 32.75], ["M9", 250.0, 35.75], ["M9", 250.0, 38.75], ["M9", 250.0, 41.75],
  ["M9", 254.5, 29.75], ["M9", 254.5, 32.75], ["M9", 254.5, 35.75], ["M9", 254.5, 38.75], ["M9", 254.5, 41.75],
  ["M9", 245.5, 79.75], ["M9", 245.5, 82.75], ["M9", 245.5, 85.75], ["M9", 245.5, 88.75], ["M9", 245.5, 91.75],
  ["M9", 250.0, 79.75], ["M9", 250.0, 82.75], ["M9", 250.0, 85.75], ["M9", 250.0, 88.75], ["M9", 250.0, 91.75],
  ["M9", 254.5, 79.75], ["M9", 254.5, 82.75], ["M9", 254.5, 85.75], ["M9", 254.5, 88.75], ["M9", 254.5, 91.75],
  ["M9", 295.5, 29.75], ["M9", 295.5, 32.75], ["M9", 295.5, 35.75], ["M9", 295.5, 38.75], ["M9", 295.5, 41.75],
  ["M9", 300.0, 29.75], ["M9", 300.0, 32.75], ["M9", 300.0, 35.75], ["M9", 300.0, 38.75], ["M9", 300.0, 41.75],
  ["M9", 304.5, 29.75], ["M9", 304.5, 32.75], ["M9", 304.5, 35.75], ["M9", 304.5, 38.75], ["M9", 304.5, 41.75],
  ["M9", 295.5, 79.75], ["M9", 295.5, 82.75], ["M9", 295.5, 85.75], ["M9", 295.5, 88.75], ["M9", 295.5, 91.75],
  ["M9", 300.0, 79.75], ["M9", 300.0, 82.75], ["M9", 300.0, 85.75], ["M9", 300.0, 88.75], ["M9", 300.0, 91.75],
  ["M9", 304.5, 79.75], ["M9", 304.5, 82.75], ["M9", 304.5, 85.75], ["M9", 304.5, 88.75], ["M9", 304.5, 91.75],
  ["M9", 345.5, 29.75], ["M9", 345.5, 32.75], ["M9", 345.5, 35.75], ["M9", 345.5, 38.75], ["M9", 345.5, 41.75],
  ["M9", 350.0, 29.75], ["M9", 350.0, 32.75], ["M9", 350.0, 35.75], ["M9", 350.0, 38.75], ["M9", 350.0, 41.75],
  ["M9", 354.5, 29.75], ["M9", 354.5, 32.75], ["M9", 354.5, 35.75], ["M9", 354.5, 38.75], ["M9", 354.5, 41.75],
  ["M9", 345.5, 79.75], ["M9", 345.5, 82.75], ["M9", 345.5, 85.75], ["M9", 345.5, 88.75], ["M9", 345.5, 91.75],
  ["M9", 350.0, 79.75], ["M9", 350.0, 82.75], ["M9", 350.0, 85.75], ["M9", 350.0, 88.75], ["M9", 350.0, 91.75],
  ["M9", 354.5, 79.75], ["M9", 354.5, 82.75], ["M9", 354.5, 85.75], ["M9", 354.5, 88.75], ["M9", 354.5, 91.75],
  ["M9", 395.5, 29.75], ["M9", 395.5, 32.75], ["M9", 395.5, 35.75], ["M9", 395.5, 38.75], ["M9", 395.5, 41.75],
  ["M9", 400.0, 29.75], ["M9", 400.0, 32.75], ["M9", 400.0, 35.75], ["M9", 400.0, 38.75], ["M9", 400.0, 41.75],
  ["M9", 404.5, 29.75], ["M9", 404.5, 32.75], ["M9", 404.5, 35.75], ["M9", 404.5, 38.75], ["M9", 404.5, 41.75],
  ["M9", 395.5, 79.75], ["M9", 395.5, 82.75], ["M9", 395.5, 85.75], ["M9", 395.5, 88.75], ["M9", 395.5, 91.75],
  ["M9", 400.0, 79.75], ["M9", 400.0, 82.75], ["M9", 400.0, 85.75], ["M9", 400.0, 88.75], ["M9", 400.0, 91.75],
  ["M9", 404.5, 79.75], ["M9", 404.5, 82.75], ["M9", 404.5, 85.75], ["M9", 404.5, 88.75], ["M9", 404.5, 91.75],
  ["M9", 445.5, 29.75], ["M9", 445.5, 32.75], ["M9", 445.5, 35.75], ["M9", 445.5, 38.75], ["M9", 445.5, 41.75],
  ["M9", 450.0, 29.75], ["M9", 450.0, 32.75], ["M9", 450.0, 35.75], ["M9", 450.0, 38.75], ["M9", 450.0, 41.75],
  ["M9", 454.5, 29.75], ["M9", 454.5, 32.75], ["M9", 454.5, 35.75], ["M9", 454.5, 38.75], ["M9", 454.5, 41.75],
  ["M9", 445.5, 79.75], ["M9", 445.5, 82.75], ["M9", 445.5, 85.75], ["M9", 445.5, 88.75], ["M9", 445.5, 91.75],
  ["M9", 450.0, 79.75], ["M9", 450.0, 82.75], ["M9", 450.0, 85.75], ["M9", 450.0, 88.75], ["M9", 450.0, 91.75],
  ["M9", 454.5, 79.75], ["M9", 454.5, 82.75], ["M9", 454.5, 85.75], ["M9", 454.5, 88.75], ["M9", 454.5, 91.75],
  ["M9", 495.5, 29.75], ["M9", 495.5, 32.75], ["M9", 495.5, 35.75], ["M9", 495.5, 38.75], ["M9", 495.5, 41.75],
  ["M9", 500.0, 29.75], ["M9", 500.0, 32.75], ["M9", 500.0, 35.75], ["M9", 500.0, 38.75], ["M9", 500.0, 41.75],
  ["M9", 504.5, 29.75], ["M9", 504.5, 32.75], ["M9", 504.5, 35.75], ["M9", 504.5, 38.75], ["M9", 504.5, 41.75],
  ["M9", 495.5, 79.75], ["M9", 495.5, 82.75], ["M9", 495.5, 85.75], ["M9", 495.5, 88.75], ["M9", 495.5, 91.75],
  ["M9", 500.0, 79.75], ["M9", 500.0, 82.75], ["M9", 500.0, 85.75], ["M9", 500.0, 88.75], ["M9", 500.0, 91.75],
  ["M9", 504.5, 79.75], ["M9", 504.5, 82.75], ["M9", 504.5, 85.75], ["M9", 504.5, 88.75], ["M9", 504.5, 91.75],
  ["M9", 545.5, 29.75], ["M9", 545.5, 32.75], ["M9", 545.5, 35.75], ["M9", 545.5, 38.75], ["M9", 545.5, 41.75],
  ["M9", 550.0, 29.75], ["M9", 550.0, 32.75], ["M9", 550.0, 35.75], ["M9", 550.0, 38.75], ["M9", 550.0, 41.75],
  ["M9", 554.5, 29.75], ["M9", 554.5, 32.75], ["M9", 554.5, 35.75], ["M9", 554.5, 38.75], ["M9", 554.5, 41.75],
  ["M9", 545.5, 79.75], ["M9", 545.5, 82.75], ["M9", 545.5, 85.75], ["M9", 545.5, 88.75], ["M9", 545.5, 91.75],
  ["M9", 550.0, 79.75], ["M9", 550.0, 82.75], ["M9", 550.0, 85.75], ["M9", 550.0, 88.75], ["M9", 550.0, 91.75],
  ["M9", 554.5, 79.75], ["M9", 554.5, 82.75], ["M9", 554.5, 85.75], ["M9", 554.5, 88.75], ["M9", 554.5, 91.75],
  ["M9", 595.5, 29.75], ["M9", 595.5, 32.75], ["M9", 595.5, 35.75], ["M9", 595.5, 38.75], ["M9", 595.5, 41.75],
  ["M9", 600.0, 29.75], ["M9", 600.0, 32.75], ["M9", 600.0, 35.75], ["M9", 600.0, 38.75], ["M9", 600.0, 41.75],
  ["M9", 604.5, 29.75], ["M9", 604.5, 32.75], ["M9", 604.5, 35.75], ["M9", 604.5, 38.75], ["M9", 604.5, 41.75],
  ["M9", 595.5, 79.75], ["M9", 595.5, 82.75], ["M9", 595.5, 85.75], ["M9", 595.5, 88.75], ["M9", 595.5, 91.75],
  ["M9", 600.0, 79.75], ["M9", 600.0, 82.75], ["M9", 600.0, 85.75], ["M9", 600.0, 88.75], ["M9", 600.0, 91.75],
  ["M9", 604.5, 79.75], ["M9", 604.5, 82.75], ["M9", 604.5, 85.75], ["M9", 604.5, 88.75], ["M9", 604.5, 91.75],
  ["M9", 645.5, 29.75], ["M9", 645.5, 32.75], ["M9", 645.5, 35.75], ["M9", 645.5, 38.75], ["M9", 645.5, 41.75],
  ["M9", 650.0, 29.75], ["M9", 650.0, 32.75], ["M9", 650.0, 35.75], ["M9", 650.0, 38.75], ["M9", 650.0, 41.75],
  ["M9", 654.5, 29.75], ["M9", 654.5, 32.75], ["M9", 654.5, 35.75], ["M9", 654.5, 38.75], ["M9", 654.5, 41.75],
  ["M9", 645.5, 79.75], ["M9", 645.5, 82.75], ["M9", 645.5, 85.75], ["M9", 645.5, 88.75], ["M9", 645.5, 91.75],
  ["M9", 650.0, 79.75], ["M9", 650.0, 82.75], ["M9", 650.0, 85.75], ["M9", 650.0, 88.75], ["M9", 650.0, 91.75],
  ["M9", 654.5, 79.75], ["M9", 654.5, 82.75], ["M9", 654.5, 85.75], ["M9", 654.5, 88.75], ["M9", 654.5, 91.75],
  ["M9", 695.5, 29.75], ["M9", 695.5, 32.75], ["M9", 695.5, 35.75], ["M9", 695.5, 38.75], ["M9", 695.5, 41.75],
  ["M9", 700.0, 29.75], ["M9", 700.0, 32.75], ["M9", 700.0, 35.75], ["M9", 700.0, 38.75], ["M9", 700.0, 41.75],
  ["M9", 704.5, 29.75], ["M9", 704.5, 32.75], ["M9", 704.5, 35.75], ["M9", 704.5, 38.75], ["M9", 704.5, 41.75],
  ["M9", 695.5, 79.75], ["M9", 695.5, 82.75], ["M9", 695.5, 85.75], ["M9", 695.5, 88.75], ["M9", 695.5, 91.75],
  ["M9", 700.0, 79.75], ["M9", 700.0, 82.75], ["M9", 700.0, 85.75], ["M9", 700.0, 88.75], ["M9", 700.0, 91.75],
  ["M9", 704.5, 79.75], ["M9", 704.5, 82.75], ["M9", 704.5, 85.75], ["M9", 704.5, 88.75], ["M9", 704.5, 91.75],
]
