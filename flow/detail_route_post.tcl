# After detailed routing
# The DEF is written here, ahead of any extraction, which would drop the
# router's patches.
write_def $::env(RESULTS_DIR)/5_2_route.def
