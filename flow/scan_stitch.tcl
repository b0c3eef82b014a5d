# Scan stitching by location
# Chains never mix clk and cfg_clk flops: the chains in SCAN_CONFIG_CHAINS
# take the cfg_clk flops and the rest take clk. Each domain's flops are
# ordered along a serpentine over the core and cut into chains of equal
# length. Chain i runs from scan_in[i] to the AND gate in front of
# scan_out[i].

source $::env(FLOW_SETTINGS)/scan_cells.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set chain_count $::env(SCAN_CHAIN_COUNT)
set config_chains $::env(SCAN_CONFIG_CHAINS)
set scan_masters [dict values $scan_twin]

proc single_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    return "NULL"
}

# The clock port behind a clock pin, through buffers, inverters and gates
proc clock_source {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] { return [$bterm getName] }
        set driver [single_driver $net]
        if {$driver eq "NULL"} break
        set input [$driver findITerm CLK]
        if {$input eq "NULL"} { set input [$driver findITerm A] }
        if {$input eq "NULL"} break
        set net [$input getNet]
    }
    utl::error FLW 10 "no clock port found behind [[$iterm getInst] getName]"
}

# Flops by clock domain
set flops [dict create clk {} cfg_clk {}]
set first_stages {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $scan_masters} continue
    set clock [clock_source [$inst findITerm CLK]]
    if {![dict exists $flops $clock]} {
        utl::error FLW 11 "[$inst getName] is clocked by $clock, which has no chain"
    }
    dict lappend flops $clock $inst

    # A synchronizer's first stage feeds the D pin of its second stage
    if {[regexp {(^|[./])u_rst_sync_} [$inst getName]]} {
        set output [[$inst findITerm Q] getNet]
        if {$output eq "NULL"} continue
        foreach load [$output getITerms] {
            set next [$load getInst]
            if {[[$load getMTerm] getName] eq "D" && [[$next getMaster] getName] in $scan_masters} {
                dict set first_stages $inst $next
            }
        }
    }
}

# Serpentine order, in bands of rows
set band [expr {round($::env(SCAN_BAND_HEIGHT) * $dbu)}]
proc serpentine {insts band} {
    set keyed {}
    foreach inst $insts {
        lassign [$inst getLocation] x y
        set row [expr {$y / $band}]
        set along [expr {$row % 2 ? -$x : $x}]
        lappend keyed [list $row $along $inst]
    }
    # lsort is stable, so the last sort (by band) is the main key
    return [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $item 2}]
}

# Chains of one domain
proc cut_chains {insts indices} {
    set count [llength $indices]
    set total [llength $insts]
    set chains {}
    for {set k 0} {$k < $count} {incr k} {
        set from [expr {$k * $total / $count}]
        set to [expr {($k + 1) * $total / $count - 1}]
        dict set chains [lindex $indices $k] [lrange $insts $from $to]
    }
    return $chains
}

set core_chains {}
for {set i 0} {$i < $chain_count} {incr i} {
    if {$i ni $config_chains} { lappend core_chains $i }
}
set chains {}
foreach {clock indices} [list clk $core_chains cfg_clk $config_chains] {
    set members [lmap inst [dict get $flops $clock] {
        if {[dict exists $first_stages $inst]} continue
        set inst
    }]
    set chains [dict merge $chains [cut_chains [serpentine $members $band] $indices]]
}

# Start each chain at its end nearer the scan_in pin
proc distance {inst point} {
    lassign [$inst getLocation] x y
    lassign $point px py
    return [expr {abs($x - $px) + abs($y - $py)}]
}
dict for {index members} $chains {
    set pin [lindex [[$block findBTerm "scan_in\[$index\]"] getBPins] 0]
    set box [$pin getBBox]
    set point [list [$box xMin] [$box yMin]]
    if {[distance [lindex $members end] $point] < [distance [lindex $members 0] $point]} {
        dict set chains $index [lreverse $members]
    }
}

# Each first stage goes right in front of its second stage, so that no
# chain ends on it
dict for {first second} $first_stages {
    dict for {index members} $chains {
        set at [lsearch -exact $members $second]
        if {$at >= 0} {
            dict set chains $index [linsert $members $at $first]
            break
        }
    }
}

# Net behind a scan_in port, past an input buffer
proc scan_input_net {index} {
    set net [[[ord::get_db_block] findBTerm "scan_in\[$index\]"] getNet]
    set loads [$net getITerms]
    if {[llength $loads] == 1 && [[[lindex $loads 0] getInst] getFirstOutput] ne "NULL"} {
        set buffer [[lindex $loads 0] getInst]
        if {[string match {sg13g2_buf_*} [[$buffer getMaster] getName]]} {
            return [[$buffer getFirstOutput] getNet]
        }
    }
    return $net
}

# Gate in front of a scan_out port, past an output buffer
proc scan_output_gate {index} {
    set net [[[ord::get_db_block] findBTerm "scan_out\[$index\]"] getNet]
    for {set depth 0} {$depth < 4} {incr depth} {
        set driver [single_driver $net]
        if {$driver eq "NULL"} break
        if {![string match {sg13g2_buf_*} [[$driver getMaster] getName]]} { return $driver }
        set net [[$driver findITerm A] getNet]
    }
    utl::error FLW 12 "no gate found in front of scan_out\[$index\]"
}

# Output net of a flop's Q pin, made where the pin is open
proc output_net {inst} {
    set q [$inst findITerm Q]
    set net [$q getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_q"]
        $q connect $net
    }
    return $net
}

# Stitch
set record [open $::env(SCAN_CHAIN_FILE) w]
puts $record "# chain\tposition\tclock\tinstance"
dict for {index members} [lsort -integer -stride 2 -index 0 $chains] {
    set previous [scan_input_net $index]
    set position 0
    set clock [expr {$index in $config_chains ? "cfg_clk" : "clk"}]
    foreach inst $members {
        set data_in [$inst findITerm SCD]
        $data_in disconnect
        $data_in connect $previous
        set previous [output_net $inst]
        puts $record "$index\t$position\t$clock\t[$inst getName]"
        incr position
    }
    set gate [scan_output_gate $index]
    set tail [$gate findITerm B]
    set tied [$tail getNet]
    $tail disconnect
    $tail connect $previous
    if {$tied ne "NULL" && [llength [$tied getITerms]] == 1} {
        set tie [single_driver $tied]
        if {$tie ne "NULL"} { odb::dbInst_destroy $tie }
        odb::dbNet_destroy $tied
    }
    puts "scan chain $index: $clock, [llength $members] flops"
}
close $record

# Port buffers
# Ports were buffered before the chains existed, so the scan inputs, which
# drove nothing then, and the scan outputs, whose gates were tied off, still
# meet logic directly. Each gets a buffer of its own at the pin.
foreach bterm [$block getBTerms] {
    if {![string match "scan_in*" [$bterm getName]] && ![string match "scan_out*" [$bterm getName]]} continue
    set net [$bterm getNet]
    set buffered 0
    foreach iterm [$net getITerms] {
        if {[string match "sg13g2_buf*" [[[$iterm getInst] getMaster] getName]]} { set buffered 1 }
    }
    if {$buffered} continue
    insert_buffer -net [$net getName] -buffer_cell sg13g2_buf_2 \
        -buffer_name scan_port_buffer -net_name scan_port_net
}
