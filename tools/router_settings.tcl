# laypnr settings kept in the database (sourced from flow/cts_pre.tcl)

# Crosstalk cures off
# Repairs would otherwise buffer nets that switching neighbours could
# upset (RSZ-9970, RSZ-9972), which no limit of this block asks for.
set_signoff_parts -noise_cures 0

# Estimates from the kit's extraction rules
# With wire values alone the clock wires were priced high, so hold repair
# at the tree and at global route left about 0.06 ns less margin than the
# extracted layout showed.
set_extraction_rules_file -flow $::env(PLATFORM_DIR)/rcx_patterns.rules
