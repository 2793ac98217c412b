source $::env(FLOW_SCRIPTS)/hooks.tcl
source_step_script scan_stitch
