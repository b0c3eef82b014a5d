# Power grid
# Metal1 rails, horizontal Metal5 straps and vertical TopMetal1 straps, whose
# strap pins are the block's supply pins. TopMetal2 is left to the chip.

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# The rails run parallel to the Metal5 straps, so both are tied to TopMetal1:
# the rails by via stacks, the straps where they cross it.
# Metal5 straps are kept at 1.4 um. Metal5 asks for two cuts above that width
# (MINIMUMCUT 2 WIDTH 1.4), and with wider straps pdngen dropped the via stacks
# of the rails beside each strap and stopped with PDN-0179. Each strap lies in
# the middle of the gap between two rails, and the pair repeats every 32 rows
# (120.96 um, about twice the TopMetal1 pitch), which costs some 3% of the Metal5
# tracks over the road array.
set row_height 3.78
set metal5_width 1.4
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer Metal5 -width $metal5_width \
    -spacing [expr {$row_height - $metal5_width}] \
    -pitch [expr {32 * $row_height}] -offset [expr {4.5 * $row_height}]
# Each TopMetal1 strap drops a via stack onto every rail, and the stacks close
# Metal2 and Metal4 under the strap for vertical wires. Narrow straps at a wide
# pitch keep that to about 5% of the vertical tracks; at 4 um every 60 um it
# was 13%, and global routing overflowed on Metal2 and Metal4.
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -spacing 2.2 -pitch 90.0 -offset 10.0
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# Upright SRAMs
# Their VDD!, VDDARRAY! and VSS! pins are vertical Metal4 bars. VDD! covers
# only the 38.8 um next to the pin edge and VDDARRAY! the rest, so the
# Metal5 straps come every 20 um to cross both in every orientation.
define_pdn_grid -name sram_upright -macro -voltage_domains CORE \
    -cells {RM_IHPSG13_.*} -orient {R0 MX MY R180} -halo 2.0
add_pdn_stripe -grid sram_upright -layer Metal5 -width 2.0 -spacing 2.0 -pitch 20.0 -offset 5.0
add_pdn_connect -grid sram_upright -layers {Metal4 Metal5}
add_pdn_connect -grid sram_upright -layers {Metal5 TopMetal1}

# Standing SRAM
# Turned by 90 degrees, the coordinate table has its bars east to west. Its
# own TopMetal1 straps cross them every 20 um, so that they meet VDD! next to
# the pin edge and VDDARRAY! beyond it. The core's Metal5 straps run on over
# the macro and tie these straps to the rest of the grid.
define_pdn_grid -name sram_standing -macro -voltage_domains CORE \
    -cells {RM_IHPSG13_.*} -orient {R90 R270 MXR90 MYR90}
add_pdn_stripe -grid sram_standing -layer TopMetal1 -width 2.2 -spacing 2.2 -pitch 20.0 -offset 5.0
add_pdn_connect -grid sram_standing -layers {Metal5 TopMetal1}
pdngen

# Standing SRAM bars
# A macro grid with via stacks from Metal4 to TopMetal1 keeps Metal5 clear
# over the macro and its halo, which would stop the core's Metal5 straps short
# of it. So the stacks onto the bars are added by a second build, on the
# straps that are already laid. The first build warns (PSM-9098) that the
# coordinate table's pins are still cut off.
pdngen -reset
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name sram_standing_bars -macro -voltage_domains CORE \
    -cells {RM_IHPSG13_.*} -orient {R90 R270 MXR90 MYR90}
add_pdn_connect -grid sram_standing_bars -layers {Metal4 TopMetal1}
