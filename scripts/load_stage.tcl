# Loads a saved stage of the flow for a report, with its parasitics: the
# placement estimate (place), the global-route estimate (grt), or the
# extracted SPEF of each corner (final, from the environment variables
# SPEF_PREFIX_slow and SPEF_PREFIX_fast). Sourced after the ORFS load.tcl.
proc load_stage {stage spef_prefix} {
    if {$stage eq "place"} {
        load_design 3_place.odb 3_place.sdc
        estimate_parasitics -placement
    } elseif {$stage eq "grt"} {
        load_design 5_1_grt.odb 5_1_grt.sdc
        set_propagated_clock [all_clocks]
        estimate_parasitics -global_routing
    } elseif {$stage eq "final"} {
        load_design 6_final.odb 6_final.sdc
        set_propagated_clock [all_clocks]
        foreach corner $::env(CORNERS) {
            read_spef -corner $corner $::env(${spef_prefix}_$corner)
        }
    } else {
        utl::error FLW 61 "stage $stage is not place, grt or final"
    }
}
