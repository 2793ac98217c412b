source [file join [file dirname [info script]] clock_nets.tcl]

# trunk clock nets, from the root through the last buffer level, stay on
# Metal4 and Metal5 but for the via stacks at cell pins; the nets into the
# flops and SRAMs may use every signal layer
set_routing_layers -clock Metal4-Metal5

# the detailed router leaves the global routes' layers where a gcell holds a
# pin, so the trunk nets also get the router's own per-net layer range
set trunk_nets [trunk_clock_nets [ord::get_db_block]]
puts "clock route: [llength $trunk_nets] trunk nets on Metal4 and Metal5"
set hook [file join [file dirname [info script]] .. .. tools clock_route_layers.tcl]
if {[file exists $hook]} {
  source $hook
}
