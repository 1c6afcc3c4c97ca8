# Small flat-timing case, one clock

create_clock -name core_clk -period 888.8 [get_ports clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]
set_input_delay -clock core_clk 100 [get_ports d]
set_output_delay -clock core_clk 100 [get_ports q*]
set_load 4 [all_outputs]
