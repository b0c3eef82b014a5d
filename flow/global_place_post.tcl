# After the first global placement: scan chains by place, then the fanout
# trees of scan_en and the resets, which the stitching leaves as they were

source $::env(FLOW_SETTINGS)/scan_stitch.tcl
source $::env(FLOW_SETTINGS)/fanout_trees.tcl
