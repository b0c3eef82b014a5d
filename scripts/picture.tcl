# Layout picture from a DEF
#   SRAM_MACROS="RM_..." DEF_FILE=LAYOUT.def IMAGE_FILE=PICTURE.png openroad -exit scripts/picture.tcl
# A close-up (IMAGE_SELECT) needs openroad -gui, which QT_QPA_PLATFORM=offscreen
# runs without a display.
set def_file $::env(DEF_FILE)
set image_file $::env(IMAGE_FILE)

set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef
read_lef $platform_dir/lef/sg13g2_tech.lef
read_lef $platform_dir/lef/sg13g2_stdcell.lef
foreach lef [lmap sram $::env(SRAM_MACROS) {file join $sram_dir $sram.lef}] {
    read_lef $lef
}
read_def $def_file
# Marks: IMAGE_HIGHLIGHT is a list of groups of cell name patterns, a
# colour for each group, and the nets that match IMAGE_HIGHLIGHT_NETS take
# the next colour (openroad -gui)
proc highlight {} {
    set group 0
    foreach patterns $::env(IMAGE_HIGHLIGHT) {
        foreach pattern $patterns {
            select -type Inst -name $pattern -highlight $group
        }
        incr group
    }
    if {[info exists ::env(IMAGE_HIGHLIGHT_NETS)]} {
        select -type Net -name $::env(IMAGE_HIGHLIGHT_NETS) -highlight $group
    }
}

# microns per pixel
set resolution [expr {[info exists ::env(IMAGE_RESOLUTION)] ? $::env(IMAGE_RESOLUTION) : 2.0}]

# Optional close-up: the cells whose names match IMAGE_SELECT are selected,
# and the picture shows the box around them with IMAGE_MARGIN um to spare
if {[info exists ::env(IMAGE_SELECT)]} {
    set block [ord::get_db_block]
    set units [$block getDbUnitsPerMicron]
    set box {}
    foreach inst [$block getInsts] {
        if {![string match $::env(IMAGE_SELECT) [$inst getName]]} {
            continue
        }
        set bbox [$inst getBBox]
        if {$box == {}} {
            set box [list [$bbox xMin] [$bbox yMin] [$bbox xMax] [$bbox yMax]]
        } else {
            lassign $box x0 y0 x1 y1
            set box [list [expr {min($x0, [$bbox xMin])}] [expr {min($y0, [$bbox yMin])}] \
                         [expr {max($x1, [$bbox xMax])}] [expr {max($y1, [$bbox yMax])}]]
        }
    }
    if {$box == {}} {
        error "no cell matches $::env(IMAGE_SELECT)"
    }
    set margin [expr {[info exists ::env(IMAGE_MARGIN)] ? $::env(IMAGE_MARGIN) : 20.0}]
    lassign $box x0 y0 x1 y1
    set area [list [expr {$x0 / double($units) - $margin}] [expr {$y0 / double($units) - $margin}] \
                  [expr {$x1 / double($units) + $margin}] [expr {$y1 / double($units) + $margin}]]
    # cells alone, without wires, so that the selected ones stand out
    gui::set_display_controls "Layers/*" visible false
    gui::set_display_controls "Shape Types/*" visible false
    select -type Inst -name $::env(IMAGE_SELECT) -highlight 0
    if {[info exists ::env(IMAGE_HIGHLIGHT)]} {
        highlight
    }
    save_image -resolution $resolution -area $area $image_file
} else {
    # Optional marks on the whole layout
    if {[info exists ::env(IMAGE_HIGHLIGHT)]} {
        # IMAGE_WIRES=0 leaves the wires out, so that marked nets stand out
        if {[info exists ::env(IMAGE_WIRES)] && !$::env(IMAGE_WIRES)} {
            gui::set_display_controls "Layers/*" visible false
            gui::set_display_controls "Shape Types/*" visible false
        }
        highlight
        set die [[ord::get_db_block] getDieArea]
        set units [[ord::get_db_block] getDbUnitsPerMicron]
        save_image -resolution $resolution -area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] \
            {expr {$value / double($units)}}] $image_file
    } else {
        save_image -resolution $resolution $image_file
    }
}
