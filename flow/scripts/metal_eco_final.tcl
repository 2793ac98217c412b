# the spliced DEF of the metal-only change as the flow's last database before its final report,
# with the routing layers and dont_touch marks of the routed vpe_lp database, which DEF does not carry
foreach lef $::env(ECO_LEFS) {
  read_lef $lef
}
read_def $::env(ECO_SPLICED_DEF)
set block [ord::get_db_block]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

set fh [open $::env(ECO_RESULTS)/dont_touch.txt]
while {[gets $fh line] >= 0} {
  lassign $line kind name
  if {$kind eq "inst"} {
    set object [$block findInst $name]
  } else {
    set object [$block findNet $name]
  }
  if {$object eq "NULL"} {
    error "dont_touch: no $kind $name"
  }
  $object setDoNotTouch 1
}
close $fh

check_placement
write_db $::env(ECO_RESULTS)/6_1_fill.odb
