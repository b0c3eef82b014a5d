# Synthesis of koyukuk_tfp (gatesyn script)
#   gatesyn tools/synth.tcl OUT_DIR SDC FILE_LIST
# FILE_LIST names the RTL sources, one a line; OUT_DIR receives the netlist,
# the reports and the stages for eqcheck.

lassign $argv out_dir sdc_file file_list
set top koyukuk_tfp
file mkdir $out_dir

set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set srams $::env(SRAM_MACROS)

set_thread_count [expr {[info exists ::env(NUM_CORES)] ? $::env(NUM_CORES) : 8}]

# Libraries at the slow corner
# The technology LEF gives wire estimates; without it the Liberty wire load
# model is taken, which overestimates this block badly.
read_lef -tech $platform_dir/lef/sg13g2_tech.lef
read_lef -library $platform_dir/lef/sg13g2_stdcell.lef
read_liberty $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach sram $srams {
    read_lef -library $sram_dir/lef/$sram.lef
    read_liberty $sram_dir/lib/${sram}_slow_1p08V_125C.lib
}

# Cells kept out
# sg13g2_slgcp_1 stays usable: it is the clock gate, and its SCE pin takes
# scan_en after synthesis.
set_dont_use -quiet {sg13g2_sighold sg13g2_lgcp_1 sg13g2_dfrbp_2 sg13g2_IOPad* sg13g2_Filler* sg13g2_decap_* sg13g2_fill_* sg13g2_antennanp}
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO}

# Registers kept by name
# Every register of the RTL stays, with its own polarity, so that the
# register-by-register checks against the RTL pair them without proof.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Clock gating
set_clock_gating -cells sg13g2_slgcp_1 -min_bits 4 -max_bits 8

# Design
set sources {}
set list_channel [open $file_list]
foreach line [split [read $list_channel] \n] {
    set line [string trim $line]
    if {$line ne "" && ![string match "#*" $line]} { lappend sources $line }
}
close $list_channel
# Bits of unpacked arrays are named as the sign-off's reader names them
# (element 0 at the top of the flattened vector), so that its register-by-
# register comparison with the RTL pairs each bit with its own element.
read_rtl -top $top -arrays bits {*}$sources
read_sdc -read_dir /opt/signoff $sdc_file

synthesize -stages $out_dir/stages

report_results
report_cell_usage
write_netlist $out_dir/$top.v
write_hints $out_dir/hints
