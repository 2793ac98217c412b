# gatesyn tools/synth.tcl: the make variables arrive through the environment
set platform $::env(PLATFORM_DIR)
set sram_dir $::env(SRAM_DIR)
set out_dir $::env(SYNTH_DIR)

set_thread_count $::env(NUM_CORES)

# views
read_lef -tech $platform/lef/sg13g2_tech.lef
read_lef -library $platform/lef/sg13g2_stdcell.lef
foreach macro $::env(SRAM_MACROS) {
    read_lef -library $sram_dir/lef/$macro.lef
}
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
# macro views come last, since the first Liberty file sets the units
foreach macro $::env(SRAM_MACROS) {
    read_liberty $sram_dir/lib/${macro}_slow_1p08V_125C.lib
}

# cells left to later steps
# scan flops are swapped in after the floorplan, and the clock gates come only from the wrappers
set_dont_use $::env(SYNTH_DONT_USE)
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO}

# registers as written
# the sign-off compares registers by name, so none is dropped, joined or inverted
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# design
read_rtl -top $::env(DESIGN_NAME) {*}$::env(RTL_FILES)
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

synthesize
report_results
report_cell_usage
report_design_area

write_netlist $out_dir/$::env(DESIGN_NAME).v
