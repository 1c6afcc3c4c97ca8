# Bound the tree's skew, which the tree builder would otherwise spend on timing
set ::cts_tool_args [list -max_skew $::plan_clock_skew]
