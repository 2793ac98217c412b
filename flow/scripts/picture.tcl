read_lef $::env(PLATFORM_DIR)/lef/sg13g2_tech.lef
read_lef $::env(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
foreach macro $::env(SRAM_MACROS) {
    read_lef $::env(SRAM_DIR)/lef/$macro.lef
}
read_def $::env(LAYOUT_DEF)

# the whole block, then the cells with the VDD straps hidden
set width 1600
if {[info exists ::env(PICTURE_WIDTH)]} {
    set width $::env(PICTURE_WIDTH)
}
save_image -width $width [file rootname $::env(LAYOUT_PNG)]_grid.png
save_image -width $width -display_option {Nets/Power false} $::env(LAYOUT_PNG)
