# routing of the changed nets of the metal-only change, in a scratch session read from the patched
# DEF. The router also moves neighbouring wires and clock trunks of nets that it was not asked to
# route, so every other routed net is made special here, its shapes copied as special wires, and
# only the changed nets are left for it. Their wiring is spliced back into the patched DEF afterwards
foreach lef $::env(ECO_LEFS) {
  read_lef $lef
}
read_def $::env(ECO_PATCHED_DEF)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

set changed [dict create]
set fh [open $::env(ECO_CHANGED_NETS)]
foreach name [split [string trim [read $fh]] \n] {
  dict set changed $name 1
}
close $fh

# held nets
set held 0
set shape [odb::dbShape]
set shapes [odb::dbWireShapeItr]
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL" || [$net isSpecial]} {
    continue
  }
  if {[dict exists $changed [$net getName]]} {
    error "changed net [$net getName] still has a wire"
  }
  set swire [odb::dbSWire_create $net ROUTED]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      set box [$via getBBox]
      odb::dbSBox_create $swire $via [expr {[$shape xMin] - [$box xMin]}] [expr {[$shape yMin] - [$box yMin]}] NONE
    } else {
      odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
    }
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  incr held
}
puts "metal ECO route: $held nets held, [dict size $changed] nets to route"

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
global_route -guide_file $::env(ECO_RESULTS)/eco_route.guide
detailed_route -output_drc $::env(ECO_REPORTS)/metal_eco_drc.rpt -verbose 1

# only the changed nets keep regular wiring
set unrouted {}
foreach name [dict keys $changed] {
  if {[[$block findNet $name] getWire] eq "NULL"} {
    lappend unrouted $name
  }
}
if {[llength $unrouted]} {
  error "metal ECO route: not routed: $unrouted"
}

# the held nets' copies are obstacles only, and some of their shapes have no DEF path form
foreach net [$block getNets] {
  if {[$net isSpecial] && ![dict exists $changed [$net getName]] && [$net getSigType] ni {POWER GROUND}} {
    foreach swire [$net getSWires] {
      odb::dbSWire_destroy $swire
    }
  }
}
write_def $::env(ECO_ROUTED_DEF)
