read_lef $::env(PLATFORM_DIR)/lef/sg13g2_tech.lef
read_lef $::env(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
foreach macro $::env(SRAM_MACROS) {
    read_lef $::env(SRAM_DIR)/lef/$macro.lef
}
read_def $::env(LAYOUT_DEF)

# the nets that the change routed, highlighted over the cells, with the other wires hidden
set fh [open $::env(CHANGED_NETS)]
foreach name [split [string trim [read $fh]] \n] {
    select -type Net -name $name -highlight 0
}
close $fh
foreach name [split [string trim $::env(SPARES_USED_NAMES)]] {
    select -type Inst -name $name -highlight 1
}
save_image -area $::env(PICTURE_AREA) -width $::env(PICTURE_WIDTH) \
    -display_option {Nets/Signal false} -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    -display_option {Nets/Clock false} $::env(LAYOUT_PNG)
exit
