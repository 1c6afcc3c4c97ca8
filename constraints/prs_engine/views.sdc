# Pilica-PRS engine, timing views for the top level

# clocks of both modes
create_clock -name core_clk -period 888.8 -waveform {0 444.4} [get_ports clk]
create_clock -name shift_clk -period 5000 -waveform {0 2500} [get_ports shift_clk]

# The clock multiplexer at the root passes one clock or the other, never both, so no path runs
# between them. Both reach every register here so that the view has arcs for the top's every mode.
set_clock_groups -physically_exclusive -group [get_clocks core_clk] -group [get_clocks shift_clk]

# loads
set_load 4 [all_outputs]
