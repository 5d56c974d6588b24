# Estimates foretell extraction: the router's estimator reads the extraction rules that the
# routed database is extracted with. Sourced by the layout stages (ESTIMATE_HOOK) after the
# technology's layer values, since those set after the rules end them.
set_extraction_rules_file $::tech_platform/rcx_patterns.rules
