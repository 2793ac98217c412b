source $::env(FLOW_SCRIPTS)/hooks.tcl

# port budgets follow the built tree, so the constraints are read again before repair
set ::clock_tree_built 1
read_sdc $::env(VPE_SDC)
# the memories' inputs are repaired with 0.1 ns more hold uncertainty than the flops: their hold time
# is 0.33 ns at the fast corner, and one of them kept only 43 ps under the sign-off's extraction
set_clock_uncertainty -hold 0.15 [get_pins -of_objects [get_cells -filter "is_memory" *] -filter "direction == input && is_clock"]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

if {$::env(MACRO_READ_TARGET) ne ""} {
  set ::env(MACRO_CLOCK_PLAN) $::env(RESULTS_DIR)/macro_clock_plan.txt
  set ::env(MACRO_CLOCK_BUILT) $::env(RESULTS_DIR)/macro_clock_built.txt
  source $::env(FLOW_SCRIPTS)/macro_clock.tcl
}

if {[info exists ::env(GATE_BALANCE_TOLERANCE)] && $::env(GATE_BALANCE_TOLERANCE) ne ""} {
  set ::env(GATE_BALANCE_REPORT) $::env(REPORTS_DIR)/4_gate_balance.txt
  source $::env(FLOW_SCRIPTS)/gate_balance.tcl
}

source_step_script padding
# the read capture registers stay where placement left them, at their memories' pins, through the
# repair after the tree: without that, the derivative's repair moved one 227 um from its bank's pins
# and from the leaf that the tree had built for it, whose clock slew then missed the limit
set hold_captures [expr {$::env(CAPTURE_HOLD_AFTER_TREE) eq "1" && $::env(CAPTURE_MACROS) ne ""}]
if {$hold_captures} {
  source $::env(FLOW_SCRIPTS)/capture_place.tcl
  hold_captures
}
repair_timing_helper
detailed_placement
if {$hold_captures} {
  release_held_captures
}
check_placement -verbose

if {$::env(GATE_BRANCH_DELAYS) ne ""} {
  source $::env(FLOW_SCRIPTS)/gate_timing.tcl
  report_gate_enables $::env(REPORTS_DIR)/4_gate_enables.txt "after the tree, propagated clocks, with each gate's branch as built" 1
}
