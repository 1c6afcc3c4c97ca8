# Small clock-tree case, two clocks

create_clock -name core_clk -period 888.8 [get_ports clk]

# Deliberately wrong: the configuration clock is put on the data input, so it reaches no
# register's or memory's clock pin.
create_clock -name cfg_clk -period 1777.6 [get_ports d]

set_input_delay -clock core_clk 100 [get_ports d]
set_output_delay -clock core_clk 100 [get_ports q*]
set_load 4 [all_outputs]
