# Pilica-PRS engine, scan capture

# shift clock
create_clock -name shift_clk -period 5000 -waveform {0 2500} [get_ports shift_clk]
set_clock_uncertainty -setup 150 [get_clocks shift_clk]
set_clock_uncertainty -hold 8 [get_clocks shift_clk]

# test controls
# Put the clock root on shift_clk and pass the reset around its synchronizer.
set_case_analysis 1 [get_ports test_mode]
# Tie off clk, which reaches only the clock multiplexer that test_mode holds on shift_clk.
set_case_analysis 0 [get_ports clk]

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
set shift_reference [at_mean_arrival shift_clk]

# scan chains
# The top passes each chain between its own ports and the engine unregistered. Its ports have 40%
# of the period on the engine's phase, and 500 ps more cover the wire along the die, so the engine's
# scan ports are given 2500 ps outside.
# The top drives the scan inputs from its ports on the engine's phase, with no register of its
# own there, so it can time them only from the clock's edge at this engine's pin. The inputs
# therefore count from the clock's edge at the port, and hold repair here takes up the tree's
# insertion delay on them. The 300 ps added to the longest delay exceed that insertion delay at
# every corner (245 ps at SS), so 2500 ps outside remain when counted from the registers' mean.
set_input_delay -clock shift_clk -max 2800 [get_ports scan_in*]
set_input_delay -clock shift_clk -min 0 [get_ports scan_in*]
set_output_delay {*}$shift_reference -max 2500 [get_ports scan_out*]
set_output_delay {*}$shift_reference -min 0 [get_ports scan_out*]

# The top runs on p0 and engine k on pk, 1.25k ns later, and every port is registered on both
# sides. A path from the top into engine 1 thus has 1.25 ns, and one from engine 3 back to the top
# has 5 - 3.75 = 1.25 ns; the others have more. Half of that worst 1.25 ns is left to the top, so
# each boundary port is given 5000 - 1250 + 625 = 4375 ps outside, and the engine keeps 625 ps.

# broadcast beat and context load
# Engine 0 shares the top's phase, and the top sets its phase wire so that its registers are
# clocked no later than the earliest flop of its broadcast and context taps less 12 ps at FF, on
# the same early and late arrivals as in the functional mode. With the taps' 34.9 ps from
# clock to this port there, the data never arrives before 46.9 ps after the mean; 45 ps keeps
# 1.9 ps in hand. The other engines' phases give them 1.25 ns or more.
set data_inputs [get_ports {re_valid re_data* re_last re_user* ctx_valid ctx_lane* ctx_data*}]
set_input_delay {*}$shift_reference -max 4375 $data_inputs
set_input_delay {*}$shift_reference -min 45 $data_inputs

# return handshake
# ret_ready comes from a return tap's register, which no window places, so its minimum stays 0.
set_input_delay {*}$shift_reference -max 4375 [get_ports ret_ready]
set_input_delay {*}$shift_reference -min 0 [get_ports ret_ready]

# return and lane state
set boundary_outputs [get_ports {ret_valid ret_kind* ret_data* lane_free*}]
set_output_delay {*}$shift_reference -max 4375 $boundary_outputs
set_output_delay {*}$shift_reference -min 0 $boundary_outputs

# scan enable
# The tester changes test_scan_en in a cycle that pulses no phase, at most 2,000 ps after that
# cycle starts, and no phase rises again until 5,000 ps after the start. The top bounds the path
# from its pin to every register to 2,500 ps, and this engine takes at most 1,200 ps of that from
# its own pin, since the enable's buffers run in series across the engine (990 ps at SS on
# release 1.5's first layout). The hold check is dropped, because the last edge before a change,
# p3's, comes 1,250 ps ahead of the cycle, more than any phase's insertion delay.
set_max_delay -ignore_clock_latency 1200 -from [get_ports test_scan_en]
set_false_path -hold -from [get_ports test_scan_en]

# reset
# In test mode the reset bypasses its synchronizer and reaches every flop. The top drives it to all
# four engines at once, so like the scan enable it can't be timed against one phase. Bound it to
# 40% of the shift period and drop its hold check, since the tester changes it only in cycles that
# pulse no phase.
set_max_delay -ignore_clock_latency 2000 -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
