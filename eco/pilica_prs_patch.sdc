# Patch logic: mapping constraints
# The patch sits between registers of both domains, so it is mapped for a
# core cycle with a third of it taken on either side.
create_clock -name core_clk -period 888.8
set_input_delay 300 -clock core_clk [all_inputs]
set_output_delay 300 -clock core_clk [all_outputs]
