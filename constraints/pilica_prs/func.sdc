# Pilica-PRS top level, functional mode

# core clock
create_clock -name core_clk -period 888.8 -waveform {0 444.4} [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# configuration clock
create_clock -name cfg_clk -period 1777.6 -waveform {0 888.8} [get_ports cfg_clk]
set_clock_uncertainty -setup 50 [get_clocks cfg_clk]
set_clock_uncertainty -hold 8 [get_clocks cfg_clk]

# offset between the core and configuration clocks
# The chip may deliver cfg_clk up to 20 ps before or after clk at the pins. Time every crossing
# with that offset added to the capturing clock's own uncertainty, so that the layout is repaired
# and signed off for it in both directions.
set clock_offset 20
set_clock_uncertainty -setup [expr {27 + $clock_offset}] -from [get_clocks cfg_clk] -to [get_clocks core_clk]
set_clock_uncertainty -setup [expr {50 + $clock_offset}] -from [get_clocks core_clk] -to [get_clocks cfg_clk]
set_clock_uncertainty -hold [expr {8 + $clock_offset}] -from [get_clocks cfg_clk] -to [get_clocks core_clk]
set_clock_uncertainty -hold [expr {8 + $clock_offset}] -from [get_clocks core_clk] -to [get_clocks cfg_clk]

# test controls
# Select clk and cfg_clk at every clock root and keep the resets behind their synchronizers.
set_case_analysis 0 [get_ports test_mode]
# Keep every scan flop on its functional input and the memory enables free.
set_case_analysis 0 [get_ports test_scan_en]
# Tie off the shift phases, which reach only clock multiplexers that test_mode holds on clk and cfg_clk.
set_case_analysis 0 [get_ports {shift_clk_p0 shift_clk_p1 shift_clk_p2 shift_clk_p3}]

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
set core_reference [at_mean_arrival core_clk]
set cfg_reference [at_mean_arrival cfg_clk]

# RE stream
set re_inputs [get_ports {s_re_tvalid s_re_tdata* s_re_tlast s_re_tuser*}]
set_input_delay {*}$core_reference -max 360 $re_inputs
set_input_delay {*}$core_reference -min 0 $re_inputs
set_output_delay {*}$core_reference -max 360 [get_ports s_re_tready]
set_output_delay {*}$core_reference -min 0 [get_ports s_re_tready]

# report stream
set report_outputs [get_ports {m_rpt_tvalid m_rpt_tdata* m_rpt_tlast}]
set_input_delay {*}$core_reference -max 400 [get_ports m_rpt_tready]
set_input_delay {*}$core_reference -min 0 [get_ports m_rpt_tready]
set_output_delay {*}$core_reference -max 400 $report_outputs
set_output_delay {*}$core_reference -min 0 $report_outputs

# AXI4-Lite and interrupt
set axil_inputs [get_ports {s_axil_awvalid s_axil_awaddr* s_axil_wvalid s_axil_wdata* s_axil_wstrb* s_axil_bready s_axil_arvalid s_axil_araddr* s_axil_rready}]
set axil_outputs [get_ports {s_axil_awready s_axil_wready s_axil_bvalid s_axil_bresp* s_axil_arready s_axil_rvalid s_axil_rdata* s_axil_rresp* irq}]
set_input_delay {*}$cfg_reference -max 800 $axil_inputs
set_input_delay {*}$cfg_reference -min 0 $axil_inputs
set_output_delay {*}$cfg_reference -max 800 $axil_outputs
set_output_delay {*}$cfg_reference -min 0 $axil_outputs

# core reset
# rst_n is asynchronous and meets only the first stage of a synchronizer, in the top and in each
# engine, so bound its wire to one core period and drop its hold check.
set_max_delay -ignore_clock_latency 888.8 -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
# Bound the engines' reset pins to two core periods, since each engine synchronizes rst_n itself.
# The engine's timing view also holds the test-mode path from rst_n past its synchronizer to every
# flop. A release that reaches one engine a cycle late is harmless, because no engine gets a beat
# until the memory clear after reset has ended, hundreds of cycles later. The pins are named as a
# point passed, so that the bound holds in flat timing too, where they are no endpoints.
set_max_delay -ignore_clock_latency 1777.6 -from [get_ports rst_n] -through [get_pins u_engine*/rst_n]

# configuration reset
# cfg_rst_n is asynchronous and meets only the first stage of a synchronizer on cfg_clk, so bound
# its wire to one configuration period and drop its hold check.
set_max_delay -ignore_clock_latency 1777.6 -from [get_ports cfg_rst_n]
set_false_path -hold -from [get_ports cfg_rst_n]

# scan ports
# The chains carry nothing in functional mode, and their ports are timed for real in shift and
# capture. Give the ports a token budget of 1 ps, the least that counts as one, so that the wire
# along the die (650 um from engine 3 to the west pins) has the whole core cycle.
set_input_delay {*}$core_reference -max 1 [get_ports scan_in_*]
set_input_delay {*}$core_reference -min 0 [get_ports scan_in_*]
set_output_delay {*}$core_reference -max 1 [get_ports scan_out_*]
set_output_delay {*}$core_reference -min 0 [get_ports scan_out_*]
# Give the engines' scan paths four core cycles for setup here, keeping hold at the first edge.
# With test_scan_en at 0 no flop selects its scan input. The equivalence check of the placed
# netlists proves it: with test_scan_en held at 0 and the scan outputs left out, every register
# and output equals the RTL's, which reads no scan input. The scan outputs carry nothing in this
# mode. The engine's timing view serves every mode and keeps the shift arcs at these pins, so
# a single cycle would have to carry the wire along the die and any test-mode delay on it.
# The exceptions name only the top's ports, whose paths end or start at the engines' scan pins
# alone, so they hold alike here and in flat timing, where those pins are no endpoints.
set_multicycle_path -setup 4 -from [get_ports scan_in_e*]
set_multicycle_path -hold 3 -from [get_ports scan_in_e*]
set_multicycle_path -setup 4 -to [get_ports scan_out_e*]
set_multicycle_path -hold 3 -to [get_ports scan_out_e*]
