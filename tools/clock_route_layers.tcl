# laypnr: per-net layer range for the trunk clock nets that clock_route.tcl found
set names {}
foreach net $trunk_nets {
  lappend names [$net getName]
}
set_net_routing -layers Metal4-Metal5 [get_nets $names]
