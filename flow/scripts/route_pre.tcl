source $::env(FLOW_SCRIPTS)/hooks.tcl
source_step_script padding
source_step_script clock_route

# spare room on Metal2 and Metal3 speeds up the detailed router; Metal3 keeps less than Metal2
# because the reserved Metal5 tracks already take a quarter of the other horizontal layer
set_global_routing_layer_adjustment Metal2 0.55
set_global_routing_layer_adjustment Metal3 0.35
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
