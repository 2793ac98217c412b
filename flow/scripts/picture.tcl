read_lef $::env(PLATFORM_DIR)/lef/sg13g2_tech.lef
read_lef $::env(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
foreach macro $::env(SRAM_MACROS) {
    read_lef $::env(SRAM_DIR)/lef/$macro.lef
}
read_def $::env(LAYOUT_DEF)

# the whole block, then the cells with the VDD straps hidden
save_image -width 1600 [file rootname $::env(LAYOUT_PNG)]_grid.png
save_image -width 1600 -display_option {Nets/Power false} $::env(LAYOUT_PNG)
