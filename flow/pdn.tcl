# Power grid
# Metal1 rails drop straight to vertical TopMetal1 straps, which are the
# block's supply pins and which the chip's TopMetal2 straps cross. Metal5
# straps run only over the upright SRAMs, where they cross the Metal4 bars.
# Over the core they would run parallel to the rails, and with them the
# grid left rails beside each strap unconnected (PDN-0179). TopMetal2 is
# left to the chip.

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 4.0 -spacing 4.0 -pitch 60.0 -offset 10.0
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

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
# Turned by 90 degrees, the bars run east to west, parallel to Metal5. The
# core's TopMetal1 straps run on across this macro, so that they cross every
# bar group (VDD! in the 38.8 um next to the pin edge, VDDARRAY! and VSS!
# beyond), and land on the bars directly.
define_pdn_grid -name sram_standing -macro -voltage_domains CORE \
    -cells {RM_IHPSG13_.*} -orient {R90 R270 MXR90 MYR90}
add_pdn_connect -grid sram_standing -layers {Metal4 TopMetal1}
