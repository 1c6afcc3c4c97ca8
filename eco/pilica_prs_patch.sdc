# Patch logic: mapping constraints
# The patch sits between registers of both domains. The release 1.1 next
# states at its d_* inputs end the released critical paths, so they arrive
# late and pass to the D pins through the fastest cells; the rest of the patch
# has a third of the core cycle on either side.
create_clock -name core_clk -period 888.8
set_input_delay 300 -clock core_clk [all_inputs]
set_input_delay 760 -clock core_clk [get_ports d_*]
set_output_delay 100 -clock core_clk [all_outputs]
