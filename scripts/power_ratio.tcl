# Standard-cell power of a placed or routed design in windows of a VCD
# Settings come from the environment, set by power_ratio.py.

foreach lef $::env(POWER_LEFS) { read_lef $lef }
foreach liberty $::env(POWER_LIBERTY) { read_liberty $liberty }
read_def $::env(POWER_DEF)
read_sdc $::env(POWER_SDC)

# Parasitics
if {[info exists ::env(POWER_SPEF)] && $::env(POWER_SPEF) ne ""} {
    read_spef $::env(POWER_SPEF)
} else {
    source $::env(POWER_RC)
    estimate_parasitics -placement
}

# One report per window, each from its own read of the dump
foreach {name begin end} $::env(POWER_WINDOWS) {
    read_vcd -scope $::env(POWER_SCOPE) -begin_time $begin -end_time $end $::env(POWER_VCD)
    puts "=== window $name begin"
    report_power -digits 6
    puts "=== window $name end"
}
