# Hand-off views of one corner from the final database
# Run once per corner, so that the session holds the libraries of exactly
# one corner. VIEWS_ABSTRACT=1 also writes the LEF abstract and netlists.

set corner $::env(VIEWS_CORNER)
set out $::env(VIEWS_DIR)
set work $::env(VIEWS_WORK)
set cell $::env(VIEWS_CELL)
set file_stem $::env(VIEWS_NAME)

foreach lib $::env(VIEWS_LIBS) {
    read_liberty $lib
}
read_db $::env(VIEWS_ODB)
set design [[ord::get_db_block] getName]

# Cut resistances
# The flow's RC settings leave 2 ohms a cut in the database, and the
# extraction takes its vias from there. The kit's technology LEF gives 20
# ohms for Via1 to Via4, so its values are put back first.
set lef [open $::env(VIEWS_TECH_LEF)]
set layer ""
while {[gets $lef line] >= 0} {
    set line [regsub {#.*} $line {}]
    if {[regexp {^LAYER\s+(\S+)} $line -> name]} {
        set layer $name
        set cut 0
    } elseif {$layer ne "" && [regexp {^\s*TYPE\s+CUT\s*;} $line]} {
        set cut 1
    } elseif {$layer ne "" && $cut && [regexp {^\s*RESISTANCE\s+([0-9.eE+-]+)\s*;} $line -> ohms]} {
        [[ord::get_db_tech] findLayer $layer] setResistance $ohms
        puts "cut $layer $ohms ohm"
        set layer ""
    } elseif {[regexp {^END\s+(\S+)} $line -> name] && $name eq $layer} {
        set layer ""
    }
}
close $lef

# Parasitics
# The flow's rules hold one model, the nominal one. The corner's SPEF
# scales it by VIEWS_RC_SCALE (resistance, capacitance) through the unit
# lines of the file, and names the hand-off cell on its *DESIGN line.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(VIEWS_RC_RULES)
write_spef $work/${corner}_nominal.spef

lassign $::env(VIEWS_RC_SCALE) res_scale cap_scale
set spef $out/${file_stem}_${corner}.spef
set nominal [open $work/${corner}_nominal.spef]
set scaled [open $spef w]
set named 0
while {[gets $nominal line] >= 0} {
    if {[regexp {^\*R_UNIT\s+(\S+)\s+(\S+)} $line -> value unit]} {
        set line "*R_UNIT [expr {$value * $res_scale}] $unit"
    } elseif {[regexp {^\*C_UNIT\s+(\S+)\s+(\S+)} $line -> value unit]} {
        set line "*C_UNIT [expr {$value * $cap_scale}] $unit"
    } elseif {[regexp {^\*DESIGN\s+"(.*)"$} $line -> name] && $name eq $design} {
        set line "*DESIGN \"$cell\""
        incr named
    }
    puts $scaled $line
    if {$line eq "*NAME_MAP"} break
}
fcopy $nominal $scaled
close $nominal
close $scaled
if {$named != 1} {
    error "$work/${corner}_nominal.spef: $named *DESIGN lines of $design in the header"
}
file delete $work/${corner}_nominal.spef
read_spef $spef

# Constraints of the functional mode, without the input drivers
set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)
set_propagated_clock [all_clocks]

write_timing_model -library_name ${cell}_${corner} -cell_name $cell $out/${file_stem}_${corner}.lib

# Copy of a file written under the design's name, with the cell's name on
# the lines that begin with one of the prefixes. Each prefix must match
# exactly one line, and never an instance or net whose name holds the text.
proc copy_renamed {source target design cell prefixes} {
    set stream [open $source rb]
    set text [read $stream]
    close $stream
    foreach prefix $prefixes {
        set found [regsub -all -line "^($prefix)$design\(?=\[ ;(\]|\$)" $text "\\1$cell" text]
        if {$found != 1} {
            error "$source: $found lines of '$prefix$design', expected one"
        }
    }
    set stream [open $target wb]
    puts -nonewline $stream $text
    close $stream
    file delete $source
}

if {$::env(VIEWS_ABSTRACT)} {
    write_abstract_lef -bloat_occupied_layers $work/$design.lef
    copy_renamed $work/$design.lef $out/$file_stem.lef $design $cell {{MACRO } {[ \t]+FOREIGN } {END }}

    # Cells without a signal pin (fill, taps, decaps) are left out of the
    # plain netlist. The netlist with supplies keeps every cell.
    set physical {}
    foreach lib [[ord::get_db] getLibs] {
        foreach master [$lib getMasters] {
            set signals 0
            foreach pin [$master getMTerms] {
                if {[$pin getSigType] ni {POWER GROUND}} { incr signals }
            }
            if {!$signals} { lappend physical [$master getName] }
        }
    }
    write_verilog -remove_cells $physical $work/$design.v
    copy_renamed $work/$design.v $out/$file_stem.v $design $cell {{module }}
    write_verilog -include_pwr_gnd $work/${design}_power.v
    copy_renamed $work/${design}_power.v $out/${file_stem}_power.v $design $cell {{module }}
}
