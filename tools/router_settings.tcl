# laypnr settings kept in the database (sourced from flow/cts_pre.tcl and
# flow/global_route_pre.tcl)

# Crosstalk cures as laypnr sets them by default. With
# set_signoff_parts -noise_cures 0, global route's repair_design split 1,185
# nets of 7 or 8 loads that broke no limit (mostly leaves of the scan_en and
# reset trees, and wide mux selects); with the default it split 280, on the
# same global route of release 1.0's clock tree.

# Estimates from the kit's extraction rules
# With wire values alone the clock wires were priced high, so hold repair
# at the tree and at global route left about 0.06 ns less margin than the
# extracted layout showed.
set_extraction_rules_file -flow $::env(PLATFORM_DIR)/rcx_patterns.rules
