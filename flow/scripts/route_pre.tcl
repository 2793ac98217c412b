source $::env(FLOW_SCRIPTS)/hooks.tcl
source_step_script padding
source_step_script clock_route
