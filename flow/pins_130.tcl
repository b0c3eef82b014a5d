# Pins of the 130 MHz grade, each where the 117.5 MHz grade has it
# The table comes from that grade's placed DEF (scripts/pin_table.py).
# place_pins would choose other tracks for this netlist, so every signal
# pin is placed by name and fixed.

if {![info exists ::env(GRADE_PIN_TABLE)] || ![file readable $::env(GRADE_PIN_TABLE)]} {
    utl::error FLW 30 "no pin table of the 117.5 MHz grade (GRADE_PIN_TABLE)"
}
source $::env(GRADE_PIN_TABLE)

set placed 0
foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND} && [llength [$bterm getBPins]]} {
        incr placed
    }
}
puts "pins: $placed signal pins placed from the table"
