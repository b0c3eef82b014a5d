# laypnr settings kept in the database (sourced from flow/cts_pre.tcl)

# Crosstalk cures off
# Repairs would otherwise buffer nets that switching neighbours could
# upset (RSZ-9970, RSZ-9972), which no limit of this block asks for.
set_signoff_parts -noise_cures 0
