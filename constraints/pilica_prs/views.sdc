# Pilica-PRS top level, timing views for chip integration

# clocks of all modes
create_clock -name core_clk -period 888.8 -waveform {0 444.4} [get_ports clk]
create_clock -name cfg_clk -period 1777.6 -waveform {0 888.8} [get_ports cfg_clk]
create_clock -name shift_clk_p0 -period 5000 -waveform {0 2500} [get_ports shift_clk_p0]
create_clock -name shift_clk_p1 -period 5000 -waveform {1250 3750} [get_ports shift_clk_p1]
create_clock -name shift_clk_p2 -period 5000 -waveform {2500 5000} [get_ports shift_clk_p2]
create_clock -name shift_clk_p3 -period 5000 -waveform {3750 6250} [get_ports shift_clk_p3]

# The clock multiplexers at the roots pass the functional clocks or the shift phases, never both,
# so no path runs between the two sets. All reach the registers so that the view has arcs for
# every mode.
set_clock_groups -physically_exclusive -group [get_clocks {core_clk cfg_clk}] \
  -group [get_clocks {shift_clk_p0 shift_clk_p1 shift_clk_p2 shift_clk_p3}]

# loads
set_load 4 [all_outputs]

# on-chip variation
# Derate as the modes do, so that the setup and hold checks at the inputs carry the derated
# paths inside. The delay arcs come out underated, for the level above to derate once.
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram_256x64 */fakeregfile_64x64}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram_256x64 */fakeregfile_64x64}]
