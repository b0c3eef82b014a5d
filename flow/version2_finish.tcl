# The spliced layout of revision 2, written as the route result
# Nothing is placed here: the fill of release 1.7 stays as it is.

source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
}
read_def $::env(RESULTS_DIR)/5_4_version2_spliced.def
read_sdc $::env(RESULTS_DIR)/$::env(VERSION2_START).sdc
source $::env(PLATFORM_DIR)/setRC.tcl

# The DEF carries no dont_touch: set it again on the islands, the fanout
# trees and the nets of the change
set block [ord::get_db_block]
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} {
        $inst setDoNotTouch 1
    }
}
foreach net [$block getNets] {
    if {[string match tree_* [$net getName]] || [string match spare_* [$net getName]]
        || [string match version2_* [$net getName]]} {
        $net setDoNotTouch 1
    }
}

check_antennas -report_file $::env(REPORTS_DIR)/version2_antennas.log
check_placement

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
write_sdc $::env(RESULTS_DIR)/5_route.sdc
