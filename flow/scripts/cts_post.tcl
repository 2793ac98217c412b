source $::env(FLOW_SCRIPTS)/hooks.tcl

# port budgets follow the built tree, so the constraints are read again before repair
set ::clock_tree_built 1
read_sdc $::env(VPE_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

source_step_script padding
repair_timing_helper
detailed_placement
check_placement -verbose
