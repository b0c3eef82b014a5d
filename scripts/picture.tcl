# Layout picture from a DEF
#   DEF_FILE=LAYOUT.def IMAGE_FILE=PICTURE.png openroad -exit scripts/picture.tcl
set def_file $::env(DEF_FILE)
set image_file $::env(IMAGE_FILE)

set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef
read_lef $platform_dir/lef/sg13g2_tech.lef
read_lef $platform_dir/lef/sg13g2_stdcell.lef
foreach lef [glob $sram_dir/RM_IHPSG13_1P_256x16_c2_bm_bist.lef $sram_dir/RM_IHPSG13_1P_512x64_c2_bm_bist.lef \
                 $sram_dir/RM_IHPSG13_2P_256x32_c2_bm_bist.lef] {
    read_lef $lef
}
read_def $def_file
# microns per pixel
set resolution [expr {[info exists ::env(IMAGE_RESOLUTION)] ? $::env(IMAGE_RESOLUTION) : 2.0}]
save_image -resolution $resolution $image_file
