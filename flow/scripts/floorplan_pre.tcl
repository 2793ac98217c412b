source $::env(FLOW_SCRIPTS)/ties.tcl
source $::env(FLOW_SCRIPTS)/die_size.tcl
