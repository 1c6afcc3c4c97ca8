# Estimate wires by the extraction rules, so that placement and global routing
# foretell the extracted delays; with the platform's layer values alone the
# top's clock trunks came out twice as slow as extracted
set_extraction_rules_file $::platform/rcx_patterns.rules
