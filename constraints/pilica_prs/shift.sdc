# Pilica-PRS top level, scan shift

# shift clock phases
create_clock -name shift_clk_p0 -period 5000 -waveform {0 2500} [get_ports shift_clk_p0]
create_clock -name shift_clk_p1 -period 5000 -waveform {1250 3750} [get_ports shift_clk_p1]
create_clock -name shift_clk_p2 -period 5000 -waveform {2500 5000} [get_ports shift_clk_p2]
create_clock -name shift_clk_p3 -period 5000 -waveform {3750 6250} [get_ports shift_clk_p3]
set_clock_uncertainty -setup 150 [get_clocks shift_clk_p*]
set_clock_uncertainty -hold 8 [get_clocks shift_clk_p*]

# test controls
# Put every clock root on its shift phase and pass the resets around their synchronizers.
set_case_analysis 1 [get_ports test_mode]
# Tie off clk and cfg_clk, which reach only clock multiplexers that test_mode holds on the shift phases.
set_case_analysis 0 [get_ports {clk cfg_clk}]

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# memories
# Double the derate on the memories because they have only a typical timing view.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram_256x64 */fakeregfile_64x64}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram_256x64 */fakeregfile_64x64}]

# reference points for the port budgets
source /opt/signoff/sdc.tcl
set p0_reference [at_mean_arrival shift_clk_p0]
set p1_reference [at_mean_arrival shift_clk_p1]
set p2_reference [at_mean_arrival shift_clk_p2]
set p3_reference [at_mean_arrival shift_clk_p3]

# top scan chains on p0
set_input_delay {*}$p0_reference -max 2000 [get_ports scan_in_top*]
set_input_delay {*}$p0_reference -min 0 [get_ports scan_in_top*]
set_output_delay {*}$p0_reference -max 2000 [get_ports scan_out_top*]
set_output_delay {*}$p0_reference -min 0 [get_ports scan_out_top*]

# engine 0 scan chains on p0
set_input_delay {*}$p0_reference -max 2000 [get_ports scan_in_e0*]
set_input_delay {*}$p0_reference -min 0 [get_ports scan_in_e0*]
set_output_delay {*}$p0_reference -max 2000 [get_ports scan_out_e0*]
set_output_delay {*}$p0_reference -min 0 [get_ports scan_out_e0*]

# engine 1 scan chains on p1
set_input_delay {*}$p1_reference -max 2000 [get_ports scan_in_e1*]
set_input_delay {*}$p1_reference -min 0 [get_ports scan_in_e1*]
set_output_delay {*}$p1_reference -max 2000 [get_ports scan_out_e1*]
set_output_delay {*}$p1_reference -min 0 [get_ports scan_out_e1*]

# engine 2 scan chains on p2
set_input_delay {*}$p2_reference -max 2000 [get_ports scan_in_e2*]
set_input_delay {*}$p2_reference -min 0 [get_ports scan_in_e2*]
set_output_delay {*}$p2_reference -max 2000 [get_ports scan_out_e2*]
set_output_delay {*}$p2_reference -min 0 [get_ports scan_out_e2*]

# engine 3 scan chains on p3
set_input_delay {*}$p3_reference -max 2000 [get_ports scan_in_e3*]
set_input_delay {*}$p3_reference -min 0 [get_ports scan_in_e3*]
set_output_delay {*}$p3_reference -max 2000 [get_ports scan_out_e3*]
set_output_delay {*}$p3_reference -min 0 [get_ports scan_out_e3*]

# functional ports on p0, where the top's own domains shift
set functional_inputs [get_ports {s_re_tvalid s_re_tdata* s_re_tlast s_re_tuser* m_rpt_tready s_axil_awvalid s_axil_awaddr* s_axil_wvalid s_axil_wdata* s_axil_wstrb* s_axil_bready s_axil_arvalid s_axil_araddr* s_axil_rready}]
set functional_outputs [get_ports {s_re_tready m_rpt_tvalid m_rpt_tdata* m_rpt_tlast s_axil_awready s_axil_wready s_axil_bvalid s_axil_bresp* s_axil_arready s_axil_rvalid s_axil_rdata* s_axil_rresp* irq}]
set_input_delay {*}$p0_reference -max 2000 $functional_inputs
set_input_delay {*}$p0_reference -min 0 $functional_inputs
set_output_delay {*}$p0_reference -max 2000 $functional_outputs
set_output_delay {*}$p0_reference -min 0 $functional_outputs

# scan enable
# The tester changes test_scan_en in a cycle that pulses no phase, at most 2,000 ps after that
# cycle starts, and no phase rises again until 5,000 ps after the start. Bound the path from the
# pin to every register, the engines' included, to 2,500 ps, which keeps 500 ps of the 3,000 in
# hand against the 150 ps of uncertainty. Each engine takes at most 1,200 ps of it from its own
# pin, which leaves 1,300 ps to the top's wire along the die.
# The hold check is dropped, because the last edge before a change, p3's, comes 1,250 ps ahead
# of the cycle, more than any phase's insertion delay.
set_max_delay -ignore_clock_latency 2500 -from [get_ports test_scan_en]
set_false_path -hold -from [get_ports test_scan_en]

# resets
# In test mode the resets bypass their synchronizers and reach flops on all four phases, so like
# the scan enable they can't be timed against one phase. Bound them to the 40% port budget of the
# shift period and drop their hold check, since the tester changes them only in cycles that pulse no phase.
set_max_delay -ignore_clock_latency 2000 -from [get_ports {rst_n cfg_rst_n}]
set_false_path -hold -from [get_ports {rst_n cfg_rst_n}]
# The resets also hold READY, VALID and irq low at the functional outputs, with no register
# between. A reset that changes at the start of a cycle that pulses no phase must reach them
# before their 2,000 ps outside, so these paths count to the next edge of p0, 5,000 ps later,
# which leaves them 3,000 ps inside.
set_max_delay -ignore_clock_latency 5000 -from [get_ports {rst_n cfg_rst_n}] -to $functional_outputs
# Name the engines' reset pins as well, since rst_n passes to them unregistered, as points passed
# so that flat timing takes the same paths.
set_max_delay -ignore_clock_latency 2000 -through [get_pins u_engine*/rst_n]
set_false_path -hold -through [get_pins u_engine*/rst_n]
