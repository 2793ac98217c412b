source $::env(FLOW_SCRIPTS)/hooks.tcl
source_step_script padding

# clock gates' enables are timed to the earlier edge that the tree will give them
if {$::env(GATE_BRANCH_DELAYS) ne ""} {
  source $::env(FLOW_SCRIPTS)/gate_timing.tcl
  apply_gate_branches
}

# setup repair with ideal clocks before legalization, so that the placed design already shows
# the logic's own timing; the repair after the clock tree is left with the tree's share
estimate_parasitics -placement
repair_timing -setup -setup_margin 0.0

if {$::env(GATE_BRANCH_DELAYS) ne ""} {
  report_gate_enables $::env(REPORTS_DIR)/3_gate_enables.txt "placed, ideal clocks, each gate's clock pin early by its expected branch delay" 0
  remove_gate_branches
}
