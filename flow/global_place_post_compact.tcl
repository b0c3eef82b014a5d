# After the first global placement (compact derivative): the SRAM output
# registers at their pins, then the chains and trees as in every grade

source $::env(FLOW_SETTINGS)/sram_registers.tcl
source $::env(FLOW_SETTINGS)/global_place_post.tcl
