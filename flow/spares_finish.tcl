# The spliced layout of the spare stage, filled and written as the route result

# Loaded as the flow's load_design does, from the DEF
source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
}
read_def $::env(RESULTS_DIR)/5_4_spares_spliced.def
read_sdc $::env(RESULTS_DIR)/$::env(SPARE_START).sdc
source $::env(PLATFORM_DIR)/setRC.tcl

# The DEF carries no dont_touch: set it again on the islands and on the
# fanout trees that they split
set block [ord::get_db_block]
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} {
        $inst setDoNotTouch 1
    }
}
foreach net [$block getNets] {
    if {[string match tree_* [$net getName]] || [string match spare_* [$net getName]]} {
        $net setDoNotTouch 1
    }
}

check_antennas -report_file $::env(REPORTS_DIR)/spares_antennas.log

# A database read from DEF has no supply connection rules: they are those
# of flow/pdn.tcl, so that the new fill joins the rails
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}

filler_placement -prefix FILLER_SPARE_ $::env(FILL_CELLS)
global_connect
check_placement

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
write_sdc $::env(RESULTS_DIR)/5_route.sdc
