source $::env(FLOW_SCRIPTS)/hooks.tcl

define_corners slow fast
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIB_FILES) {
  read_liberty -corner fast $lib
}
read_db $::env(SHIFT_DB)
read_sdc $::env(SHIFT_SDC)
# the chain ends are repaired to 0.4 ns more than their budget: their hold path is mostly wire from
# the pins, which the placement estimate undercounts, and their setup has 20 ns to spare
set_input_delay -clock clk_fabric -min -0.4 [get_ports {scan_in[0]}]
set_input_delay -clock clk_core -min -0.4 [get_ports {scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set_propagated_clock [all_clocks]
# the flow's own wire parasitics, where a flow variant names a file of them
if {[info exists ::env(LAYER_PARASITICS_FILE)] && $::env(LAYER_PARASITICS_FILE) ne ""} {
  source $::env(LAYER_PARASITICS_FILE)
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
}
estimate_parasitics -placement

proc worst_hold {} {
  lmap corner {slow fast} {format "%s %.3f" $corner [worst_slack -min -corner $corner]}
}

# the functional paths were repaired after the clock tree, so the existing cells keep
# their sizes here; only buffers in front of the scan inputs that miss hold are added
set block [ord::get_db_block]
set kept {}
foreach inst [$block getInsts] {
  if {![$inst isDoNotTouch]} {
    $inst setDoNotTouch 1
    lappend kept $inst
  }
}
set cells_before [llength [$block getInsts]]
utl::info FLW 940 "shift hold before repair: [worst_hold]"

repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
foreach inst $kept {
  $inst setDoNotTouch 0
}
source_step_script padding
detailed_placement
check_placement -verbose

utl::info FLW 941 "shift hold after repair: [worst_hold], [expr {[llength [$block getInsts]] - $cells_before}] cells added"
write_db $::env(SHIFT_DB)
