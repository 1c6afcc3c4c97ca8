# Leave out the buffers against crosstalk, which no limit asks for; on global
# routes of the top they came to 6,533 of 6,555 added buffers
set_signoff_parts -noise_cures 0

# Pad only the ends that miss the hold margin; by default the repair also keeps
# time in hand at those that meet it, which took 3,467 cells for one end that missed
set ::hold_tool_args [list -hold_missed_only]

# Buffer the nets of inputs held still by case analysis as well, such as
# test_mode, which runs along the die to every engine
set ::design_tool_args [list -case_ports]
