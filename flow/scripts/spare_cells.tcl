# spare cells for a later metal-only change: a group of small gates at each point of the spare grid,
# with a flip-flop in every other group. Inputs are tied low through tie cells of their own, outputs
# stay open, and the flip-flops' clock and reset pins are tied off with the rest. The groups are
# placed after the scan chains are stitched, so they join no chain, and the detailed placer
# legalizes them with the padding of their kind
source $::env(FLOW_SCRIPTS)/spare_plan.tcl
set tie_fanout $::spare(tie_fanout)

set db [ord::get_db]
set block [ord::get_db_block]

proc spare_inputs {inst} {
  set inputs {}
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$iterm isInputSignal] && [$mterm getSigType] ni {POWER GROUND}} {
      lappend inputs $iterm
    }
  }
  return $inputs
}

set groups 0
set cells {}
set tie_nets {}
foreach point [spare_points] {
  lassign $point x y
  set kinds [spare_kinds $groups]

  # cells of the group side by side
  set inputs {}
  set offset 0
  foreach kind $kinds {
    set master [$db findMaster $kind]
    set inst [odb::dbInst_create $block $master spare_${groups}_[string map {sg13g2_ {}} $kind]]
    $inst setLocation [expr {$x + $offset}] $y
    $inst setPlacementStatus PLACED
    set offset [expr {$offset + [$master getWidth] + $::spare(gap)}]
    lappend inputs {*}[spare_inputs $inst]
    lappend cells $inst
  }

  # tie cells, each for up to tie_fanout inputs
  set tie_master [$db findMaster sg13g2_tielo]
  for {set first 0} {$first < [llength $inputs]} {incr first $tie_fanout} {
    set name spare_${groups}_tie[expr {$first / $tie_fanout}]
    set tie [odb::dbInst_create $block $tie_master $name]
    $tie setLocation [expr {$x + $offset}] $y
    $tie setPlacementStatus PLACED
    set offset [expr {$offset + [$tie_master getWidth] + $::spare(gap)}]
    set net [odb::dbNet_create $block ${name}_low]
    lappend tie_nets ${name}_low
    [$tie findITerm L_LO] connect $net
    foreach iterm [lrange $inputs $first [expr {$first + $tie_fanout - 1}]] {
      $iterm connect $net
    }
    lappend cells $tie
  }
  incr groups
}
global_connect

# gates and ties stay as placed by repair; flip-flops are left free, since the tree builder stops
# on a register under dont_touch
foreach inst $cells {
  if {![[$inst getMaster] isSequential]} {
    set_dont_touch [get_cells [$inst getName]]
  }
}
foreach name $tie_nets {
  set_dont_touch [get_nets $name]
}
utl::info FLW 996 "$groups groups of spare cells, [llength $cells] cells with their ties"
