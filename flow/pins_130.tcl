# Pins of the 130 MHz grades and the respin, each where the 117.5 MHz
# grade's base layout has it
# The table comes from that layout's placed DEF (scripts/pin_table.py).
# place_pins would choose other tracks for another netlist, so every signal
# pin is placed by name and fixed.

if {![info exists ::env(GRADE_PIN_TABLE)] || ![file readable $::env(GRADE_PIN_TABLE)]} {
    utl::error FLW 30 "no pin table of the 117.5 MHz grade (GRADE_PIN_TABLE)"
}
set table $::env(GRADE_PIN_TABLE)

# Ports named in the table
set listed [dict create]
set handle [open $table]
set number 0
foreach line [split [read $handle] \n] {
    incr number
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} {
        continue
    }
    if {[catch {lsearch -exact $line -pin_name} index] || $index < 1
        || [lindex $line 0] ne "place_pin" || $index + 1 >= [llength $line]} {
        utl::error FLW 31 "pin table $table, line $number: not a place_pin command with -pin_name"
    }
    dict set listed [lindex $line $index+1] $number
}
close $handle

# Table against the design
# Both ways are checked before any pin is placed. A port without a line
# would be left to the pin placer after global placement, which puts it on
# a track of its own choosing, and only the drop-in check on the routed
# views would find it.
set signal_ports [dict create]
foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} {
        dict set signal_ports [$bterm getName] 1
    }
}
set missing [lmap name [dict keys $signal_ports] {
    if {[dict exists $listed $name]} continue
    set name
}]
set unknown [lmap name [dict keys $listed] {
    if {[dict exists $signal_ports $name]} continue
    set name
}]
set faults {}
if {[llength $missing]} {
    lappend faults "no line for [llength $missing] of its [dict size $signal_ports] signal ports\
        ([join [lsort -dictionary $missing] {, }])"
}
if {[llength $unknown]} {
    lappend faults "lines for ports that are not among its signal ports\
        ([join [lsort -dictionary $unknown] {, }])"
}
if {[llength $faults]} {
    utl::error FLW 32 "pin table $table does not match the design: [join $faults {, and }]"
}

# Placement
source $table

set placed 0
foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND} && [llength [$bterm getBPins]]} {
        incr placed
    }
}
puts "pins: $placed signal pins placed from the table"
