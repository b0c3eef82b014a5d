# Scan replacement
# Every flop becomes its scan twin with SCE on scan_en, and every clock
# gate takes scan_en as its test enable. This runs before the power grid,
# since the kit's flops cannot be swapped once the grid is built.

source $::env(FLOW_SETTINGS)/scan_cells.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

# Flops
set replaced 0
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![dict exists $scan_twin $master_name]} continue

    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} { lappend connections [[$iterm getMTerm] getName] $net }
    }
    $inst rename "${name}_replaced"
    set twin [odb::dbInst_create $block [$db findMaster [dict get $scan_twin $master_name]] $name]
    odb::dbInst_destroy $inst

    foreach {pin net} $connections {
        [$twin findITerm $pin] connect $net
    }
    [$twin findITerm SCE] connect $scan_enable
    incr replaced
}

# Clock gate test enables
set gates 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} continue
    set test_enable [$inst findITerm SCE]
    if {[$test_enable getNet] ne $scan_enable} {
        $test_enable disconnect
        $test_enable connect $scan_enable
        incr gates
    }
}

# Tie cells left without loads
foreach inst [$block getInsts] {
    if {![string match {sg13g2_tie*} [[$inst getMaster] getName]]} continue
    set net [[$inst getFirstOutput] getNet]
    if {$net eq "NULL" || ([llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0)} {
        odb::dbInst_destroy $inst
        if {$net ne "NULL"} { odb::dbNet_destroy $net }
    }
}

puts "scan replacement: $replaced flops, $gates clock gates moved to scan_en"
