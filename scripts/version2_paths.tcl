# Paths of revision 2's change on the final layout, one corner and mode a
# session: the paths into and out of the spare cells that the change took,
# and the hold of every flop on the clock leaf of the RESULTS register.
#
# Environment: PATHS_ODB, PATHS_SPEF (the sign-off's extraction of the
# corner), PATHS_LIBS, PATHS_SDC, PATHS_OUT (report file), PATHS_NETS (the
# change's nets: the register's input, the RESULTS net and the read path
# inputs, in that order).

foreach lib $::env(PATHS_LIBS) {
    read_liberty $lib
}
read_db $::env(PATHS_ODB)
read_spef $::env(PATHS_SPEF)
set ::clock_tree_built 1
read_sdc $::env(PATHS_SDC)
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
proc net_named {name} {
    set net [$::block findNet $name]
    if {$net == "NULL"} {
        error "PATHS: no net $name"
    }
    return $net
}

# The register is the flop on the register input net; its Q drives the
# RESULTS net
lassign $::env(PATHS_NETS) busy_name results_name
set read_names [lrange $::env(PATHS_NETS) 2 end]
set register ""
foreach iterm [[net_named $busy_name] getITerms] {
    if {[[$iterm getMTerm] getName] eq "D"} {
        set register [[$iterm getInst] getName]
    }
}
if {$register eq ""} {
    error "PATHS: no flop takes $busy_name"
}
set leaf [[[[$block findInst $register] findITerm CLK] getNet] getName]

set out [open $::env(PATHS_OUT) w]
puts $out "register $register, clock leaf $leaf"

# Into the register and out along RESULTS to the read path
foreach delay {max min} {
    with_output_to_variable text {
        report_checks -path_delay $delay -to [get_pins $register/D] -format full_clock_expanded -digits 3
    }
    puts $out "== $delay into $register/D\n$text"
    foreach name $read_names {
        set loads {}
        foreach iterm [[net_named $name] getITerms] {
            if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "D"} {
                lappend loads [[$iterm getInst] getName]/D
            }
        }
        if {[llength $loads] != 1} {
            error "PATHS: $name drives [llength $loads] flop inputs"
        }
        with_output_to_variable text {
            report_checks -path_delay $delay -to [get_pins [lindex $loads 0]] -format full_clock_expanded -digits 3
        }
        puts $out "== $delay into [lindex $loads 0] ($name)\n$text"
    }
    with_output_to_variable text {
        report_checks -path_delay $delay -from [get_pins $register/CLK] -format full_clock_expanded -digits 3 \
            -group_path_count 4 -endpoint_path_count 1
    }
    puts $out "== $delay from $register\n$text"
}

# Hold of every flop on the leaf
puts $out "== hold of the flops on $leaf"
foreach iterm [[net_named $leaf] getITerms] {
    if {[[$iterm getMTerm] getName] ne "CLK"} {
        continue
    }
    set flop [[$iterm getInst] getName]
    set worst ""
    foreach pin {D SCD} {
        set pins [get_pins -quiet $flop/$pin]
        if {[llength $pins] == 0} {
            continue
        }
        set path [find_timing_paths -path_delay min -to $pins]
        if {[llength $path] == 0} {
            continue
        }
        set slack [get_property [lindex $path 0] slack]
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
    }
    puts $out [format "%-60s %s" $flop [expr {$worst eq "" ? "untimed" : [format %.3f $worst]}]]
}
close $out
puts "PATHS: $::env(PATHS_OUT)"
