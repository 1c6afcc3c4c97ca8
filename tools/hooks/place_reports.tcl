# Failing paths by register, with the share of logic, wire and skew
report_failing_paths -format tsv -slack_max 0.02 -file $::build/reports/3_place_failing.tsv
