# Router estimates from extraction rules

# Reads the platform's extraction rules, so that the router's estimates,
# the clock tree builder's included, foretell the routed wires from them
# rather than from one resistance and capacitance a layer.
set_extraction_rules_file $::env(PLATFORM_DIR)/rcx_patterns.rules
