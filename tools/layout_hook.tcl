# Wire estimates before routing follow the platform's extraction rules rather than set_wire_rc alone.
set_extraction_rules_file $platform/rcx_patterns.rules
