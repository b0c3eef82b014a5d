# Before the clock tree

source_env_var_if_exists ROUTER_SETTINGS_TCL

# SRAM clock pins off the tree
# The tree builder would balance the SRAM clock pins against the registers.
# We want them earlier (their inputs need about 1 ns of hold at the slow
# corner), so they are taken off their nets here and hung back on an
# earlier tree net after the tree is built (cts_post.tcl).
set block [ord::get_db_block]
set ::sram_clock_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || ![regexp {^[AB]_CLK$} [[$iterm getMTerm] getName]]} continue
        lappend ::sram_clock_pins [list [$inst getName] [[$iterm getMTerm] getName] [$net getName]]
        $iterm disconnect
    }
}
puts "sram clock pins taken off the tree: [llength $::sram_clock_pins]"
