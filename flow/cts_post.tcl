# After the clock tree: SRAM clocks, constraints against the tree, timing repair

source $::env(FLOW_SETTINGS)/stage_report.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set lead $::env(SRAM_CLOCK_LEAD)
set window $::env(SRAM_CLOCK_WINDOW)
set hang_delay $::env(SRAM_CLOCK_DELAY)

# Rising-edge clock arrival at a pin, slow corner, midway between early and late
proc clock_arrival {pin} {
    with_output_to_variable text { report_arrival -scene slow -digits 4 $pin }
    if {[regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        return [expr {($early + $late) / 2.0}]
    }
    return ""
}

proc sta_pin {iterm} {
    return [get_pins -of_objects [get_cells [[$iterm getInst] getName]] \
        -filter "name == [[$iterm getMTerm] getName]"]
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return ""
}

# Tree below a net: {net parity} of every net reached through buffers and
# inverters, and the clock pins of the registers at its leaves
proc tree_below {root} {
    set nets [list [list $root 0]]
    set sinks {}
    for {set index 0} {$index < [llength $nets]} {incr index} {
        lassign [lindex $nets $index] net parity
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master]} {
                set next [[$inst getFirstOutput] getNet]
                if {$next eq "NULL"} continue
                lappend nets [list $next [expr {[string match sg13g2_inv_* $master] ? !$parity : $parity}]]
            } elseif {![[$inst getMaster] isBlock] && ![string match *gcp* $master]
                      && [[$iterm getMTerm] getName] eq "CLK"} {
                lappend sinks $iterm
            }
        }
    }
    return [list $nets $sinks]
}

# SRAM clocks back on the tree
# Each SRAM clock pin goes onto a net of its own unit's tree. A clock buffer
# at the net's driver takes the way to the SRAM, so that the tree net sees
# one small load, and costs about hang_delay ns. Of the nets whose driver
# is reached that much and lead ns before the mean of the unit's registers,
# or up to window ns before that, the one nearest to the SRAM is taken.
set ::sram_clock_hung {}
set estimated 0
foreach entry $::sram_clock_pins {
    lassign $entry inst_name pin_name net_name
    if {!$estimated} {
        estimate_parasitics -placement
        set estimated 1
    }
    set inst [$block findInst $inst_name]
    set iterm [$inst findITerm $pin_name]
    set root [$block findNet $net_name]
    lassign [tree_below $root] nets sinks

    set times {}
    foreach sink $sinks {
        set time [clock_arrival [sta_pin $sink]]
        if {$time ne ""} { lappend times $time }
    }
    if {![llength $times]} {
        utl::error FLW 20 "no register clock arrival found below $net_name for $inst_name/$pin_name"
    }
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    set target [expr {$mean - $lead - $hang_delay}]

    lassign [$iterm getAvgXY] found pin_x pin_y
    # inside the window the nearest driver wins, below it the latest, and
    # where no net is early enough, the earliest
    set best ""
    set best_score ""
    foreach candidate $nets {
        lassign $candidate net parity
        if {$parity} continue
        set driver [net_driver $net]
        if {$driver eq ""} continue
        # a driver at the fanout limit takes no SRAM (four banks share the
        # fit lane's tree in the banked grade)
        if {[llength [$net getITerms]] - 1 >= $::env(TREE_FANOUT)} continue
        set time [clock_arrival [sta_pin $driver]]
        if {$time eq ""} continue
        lassign [$driver getAvgXY] found x y
        set distance [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / double($dbu)}]
        if {$time > $target} {
            set score [expr {2e6 + $time * 1e3}]
        } elseif {$time >= $target - $window} {
            set score $distance
        } else {
            set score [expr {1e6 + ($target - $time) * 1e3}]
        }
        if {$best_score eq "" || $score < $best_score} {
            set best_score $score
            set best [list $net $driver $time $distance]
        }
    }
    if {$best eq ""} {
        utl::error FLW 21 "no tree net below $net_name for $inst_name/$pin_name"
    }
    lassign $best net driver time distance
    if {$time > $target} {
        utl::warn FLW 22 "no tree net below $net_name is early enough for $inst_name/$pin_name"
    }
    $iterm connect $net
    lassign [$driver getAvgXY] found x y
    set buffer [insert_buffer -buffer_cell $::env(SRAM_CLOCK_BUFFER) -load_pins [sta_pin $iterm] \
        -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
        -buffer_name sram_clock -net_name sram_clock]
    puts [format "sram clock %s/%s: registers at %.3f ns, hung on %s at %.3f ns, %.0f um away" \
        $inst_name $pin_name $mean [$net getName] $time $distance]
    lappend ::sram_clock_hung [list $inst_name $pin_name $mean]
}

# Long clock wires to the SRAMs
if {[llength $::sram_clock_pins]} {
    repair_clock_nets
    detailed_placement
    estimate_parasitics -placement
    foreach entry $::sram_clock_hung {
        lassign $entry inst_name pin_name mean
        set time [clock_arrival [get_pins -of_objects [get_cells $inst_name] -filter "name == $pin_name"]]
        puts [format "sram clock %s/%s: %.3f ns, %.3f ns ahead of its registers" \
            $inst_name $pin_name $time [expr {$mean - $time}]]
    }
}

# cfg_clk tree as late as clk's
# cfg_clk is clk divided by two outside the block, with coinciding rising
# edges, and the two trees are built apart: the cfg_clk tree (389 sinks)
# ended 0.66 to 0.89 ns before the clk tree (about 8,500 sinks behind 26
# clock gates) at the slow corner on this flow's layouts. Every crossing
# from cfg_clk to clk then starts with that hold deficit, which hold repair
# padded with 353 cells in release 1.0. Delay cells at the cfg_clk root move the whole tree, so its
# registers' spread stays as built. The first goes in where the gap exceeds
# half of CFG_CLOCK_DELAY_MIN_GAP, and each next one while the gap left
# exceeds half the delay that the last one added.
proc mean_register_arrival {clock} {
    set times {}
    set pins [all_registers -clock [get_clocks $clock] -clock_pins]
    set step [expr {max(1, [llength $pins] / 400)}]
    for {set i 0} {$i < [llength $pins]} {incr i $step} {
        set time [clock_arrival [lindex $pins $i]]
        if {$time ne ""} { lappend times $time }
    }
    if {![llength $times]} { utl::error FLW 23 "no register arrival found on $clock" }
    return [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}

proc clock_root_net {port} {
    set block [ord::get_db_block]
    set net [[$block findBTerm $port] getNet]
    # behind the port's input buffer, if it has one
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[string match sg13g2_buf_* [[$inst getMaster] getName]] && [llength [$net getITerms]] == 1} {
            return [[$inst getFirstOutput] getNet]
        }
    }
    return $net
}

if {[info exists ::env(CFG_CLOCK_DELAY_CELL)] && $::env(CFG_CLOCK_DELAY_CELL) ne ""} {
    set ::clock_tree_built 1
    source $::env(LAYOUT_SDC_FILE)
    set_propagated_clock [all_clocks]
    estimate_parasitics -placement
    set core_mean [mean_register_arrival clk]
    set config_mean [mean_register_arrival cfg_clk]
    puts [format "clock trees: clk registers at %.3f ns, cfg_clk registers at %.3f ns (slow corner)" \
        $core_mean $config_mean]
    set added 0
    set step $::env(CFG_CLOCK_DELAY_MIN_GAP)
    while {$added < $::env(CFG_CLOCK_DELAY_MAX) && $core_mean - $config_mean > $step / 2.0} {
        set net [clock_root_net cfg_clk]
        set delay_cell [insert_buffer -net [$net getName] -buffer_cell $::env(CFG_CLOCK_DELAY_CELL) \
            -buffer_name cfg_clock_delay -net_name cfg_clock_delay]
        detailed_placement
        estimate_parasitics -placement
        set later [mean_register_arrival cfg_clk]
        set step [expr {$later - $config_mean}]
        if {$step < 0.01} { utl::error FLW 24 "a delay cell at the cfg_clk root moved its registers by $step ns" }
        # A cell that leaves the trees further apart than they were comes out
        # again: its delay grows with the root's load, and on one banked
        # layout it put the cfg_clk registers 0.50 ns late to close 0.34.
        if {abs($core_mean - $later) > abs($core_mean - $config_mean)} {
            puts [format "clock trees: a delay cell would put the cfg_clk registers at %.3f ns (+%.3f), left out" \
                $later $step]
            remove_buffers [$delay_cell getName]
            detailed_placement
            estimate_parasitics -placement
            break
        }
        set config_mean $later
        incr added
        puts [format "clock trees: delay cell %d, cfg_clk registers at %.3f ns (+%.3f)" $added $config_mean $step]
    }
    puts "clock trees: $added delay cells at the cfg_clk root"
}

# Port budgets against the tree
set ::clock_tree_built 1
source $::env(LAYOUT_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_stage_slack 4_cts_before_repair

# Setup and hold at every corner
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_stage_slack 4_cts

write_def $::env(RESULTS_DIR)/4_cts.def
