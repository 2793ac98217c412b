read_lef $::env(PLATFORM_DIR)/lef/sg13g2_tech.lef
read_lef $::env(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
foreach macro $::env(SRAM_MACROS) {
    read_lef $::env(SRAM_DIR)/lef/$macro.lef
}
read_def $::env(LAYOUT_DEF)

# placement view: cells, memories, blockages and pins, without the supply wiring
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
save_image -width 1600 $::env(LAYOUT_PNG)

# supply grid and reserved tracks
gui::set_display_controls "Nets/Power" visible true
gui::set_display_controls "Nets/Ground" visible true
gui::set_display_controls "Instances/StdCells" visible false
save_image -width 1600 [file rootname $::env(LAYOUT_PNG)]_grid.png
