# Pilica-PRS engine, functional mode

# core clock
create_clock -name core_clk -period 888.8 -waveform {0 444.4} [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# test controls
# Select clk at the clock root and keep the reset behind its synchronizer.
set_case_analysis 0 [get_ports test_mode]
# Keep every scan flop on its functional input and the buffer enables free.
set_case_analysis 0 [get_ports test_scan_en]
# Tie off the shift clock, which reaches only the clock multiplexer that test_mode holds on clk.
set_case_analysis 0 [get_ports shift_clk]

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# bin buffers
# Double the derate on the buffers because they have only a typical timing view.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x128]

# reference point for the port budgets
source /opt/signoff/sdc.tcl
set core_reference [at_mean_arrival core_clk]

# Every port is registered in the engine and in a tap of the top beside it, so each crossing of
# the edge is one core cycle from register to register. Half of the period, 444.4 ps, is left
# to the top's side: the tap's clock to output and wire in, or the wire out and the tap's setup.

# broadcast beat and context load
# The top clocks the broadcast and context taps no earlier than this engine's mean register
# arrival plus 12 ps at FF, taking the tap's early arrival against this engine's late one as a
# hold check does, and a tap launches through its flop's QN pin and an inverter in at least
# 34.9 ps there. The data therefore never arrives before 46.9 ps after the mean; 45 ps keeps
# 1.9 ps in hand. At SS the taps may lead that window by up to 30 ps, against a clock to port
# of at least 65.3 ps.
set data_inputs [get_ports {re_valid re_data* re_last re_user* ctx_valid ctx_lane* ctx_data*}]
set_input_delay {*}$core_reference -max 444.4 $data_inputs
set_input_delay {*}$core_reference -min 45 $data_inputs

# return handshake
# ret_ready comes from a return tap's register, which the top clocks on its ordinary tree
# with no window against this engine, so its minimum stays 0.
set_input_delay {*}$core_reference -max 444.4 [get_ports ret_ready]
set_input_delay {*}$core_reference -min 0 [get_ports ret_ready]

# return and lane state
# No late bound is stated on the return taps or on the lane state's register in the top, so
# the minimum output delay stays 0.
set boundary_outputs [get_ports {ret_valid ret_kind* ret_data* lane_free*}]
set_output_delay {*}$core_reference -max 444.4 $boundary_outputs
set_output_delay {*}$core_reference -min 0 $boundary_outputs

# reset
# rst_n is asynchronous and meets only the first stage of the engine's synchronizer, so bound its
# wire to one core period and drop its hold check.
set_max_delay -ignore_clock_latency 888.8 -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# scan ports
# The chains carry nothing in functional mode, and their ports are timed for real in shift and
# capture. Give the ports the same token budget as the top gives its scan ports, 1 ps, the least
# that counts as one.
set_input_delay {*}$core_reference -max 1 [get_ports scan_in*]
set_input_delay {*}$core_reference -min 0 [get_ports scan_in*]
set_output_delay {*}$core_reference -max 1 [get_ports scan_out*]
set_output_delay {*}$core_reference -min 0 [get_ports scan_out*]
