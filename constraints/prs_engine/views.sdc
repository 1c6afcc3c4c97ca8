# Pilica-PRS engine, timing views for the top level

# clocks of both modes
create_clock -name core_clk -period 888.8 -waveform {0 444.4} [get_ports clk]
create_clock -name shift_clk -period 5000 -waveform {0 2500} [get_ports shift_clk]

# The clock multiplexer at the root passes one clock or the other, never both, so no path runs
# between them. Both reach every register here so that the view has arcs for the top's every mode.
set_clock_groups -physically_exclusive -group [get_clocks core_clk] -group [get_clocks shift_clk]

# loads
set_load 4 [all_outputs]

# on-chip variation
# Derate as the modes do. The view's setup and hold checks at the inputs fold in the clock and
# data paths inside, which the level above cannot derate again, and without them the top read
# hold at the engines' inputs about 10 ps better than flat timing. The delay arcs come out
# underated, so the level above derates them once with its own wires.
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x128]
