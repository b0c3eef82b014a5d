# SRAM output registers at their pins
# A register whose data input an SRAM output drives, directly or through
# a few gates that drive nothing else (a load-enable multiplexer), is moved
# with those gates from its global place to just outside the SRAM's halo,
# level with the pin. The read data then reaches it over a few microns, and
# the long wire that global placement gave it lies after the register, where
# the next stage has the cycle's room. Detailed placement legalizes them.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set halo [expr {round($::env(MACRO_HALO) * $dbu)}]
set row_height [expr {round(3.78 * $dbu)}]
set ::register_masters {^sg13g2_s?df}
set moved 0

proc is_register_data {iterm} {
    expr {[regexp $::register_masters [[[$iterm getInst] getMaster] getName]] && [[$iterm getMTerm] getName] eq "D"}
}

# The register behind a load: the load itself, or the register input that
# a string of up to three gates reaches, each gate with a single output that
# drives the next alone
proc register_chain {load} {
    set chain {}
    for {set depth 0} {$depth <= 3} {incr depth} {
        if {[is_register_data $load]} {
            return [linsert $chain end [$load getInst]]
        }
        set gate [$load getInst]
        set outputs {}
        foreach iterm [$gate getITerms] {
            if {[$iterm isOutputSignal]} { lappend outputs $iterm }
        }
        if {[llength $outputs] != 1 || [[$gate getMaster] isBlock]} {
            return {}
        }
        set net [[lindex $outputs 0] getNet]
        if {$net eq "NULL" || [llength [$net getBTerms]]} {
            return {}
        }
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm getInst] ne $gate} { lappend loads $iterm }
        }
        if {[llength $loads] != 1} {
            return {}
        }
        lappend chain $gate
        set load [lindex $loads 0]
    }
    return {}
}

foreach macro [$block getInsts] {
    if {![[$macro getMaster] isBlock]} {
        continue
    }
    set box [$macro getBBox]
    set rank 0
    foreach iterm [$macro getITerms] {
        if {![$iterm isOutputSignal]} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            continue
        }
        lassign [$iterm getAvgXY] found pin_x pin_y
        foreach load [$net getITerms] {
            if {[$load getInst] eq $macro} {
                continue
            }
            set chain [register_chain $load]
            if {![llength $chain]} {
                continue
            }

            # Outside the halo of the edge that holds the pin, three rows deep
            set step [expr {($rank % 3) * $row_height}]
            if {$pin_y - [$box yMin] < $halo} {
                set x $pin_x
                set y [expr {[$box yMin] - $halo - $row_height - $step}]
            } elseif {[$box yMax] - $pin_y < $halo} {
                set x $pin_x
                set y [expr {[$box yMax] + $halo + $step}]
            } elseif {$pin_x - [$box xMin] < $halo} {
                set x [expr {[$box xMin] - $halo - 20 * $dbu - $step}]
                set y $pin_y
            } else {
                set x [expr {[$box xMax] + $halo + $step}]
                set y $pin_y
            }
            foreach inst $chain {
                $inst setLocation $x $y
            }
            incr rank
            incr moved
        }
    }
}
puts "sram registers: $moved registers moved to their SRAM pins"
