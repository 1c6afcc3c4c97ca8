# Weak-grid case, scan shift

create_clock -name shift_clk -period 5000 [get_ports shift_clk]
set_case_analysis 1 [get_ports test_scan_en]
set_input_delay -clock shift_clk 2000 [get_ports scan_in]
set_output_delay -clock shift_clk 2000 [get_ports scan_out]
set_load 4 [all_outputs]
