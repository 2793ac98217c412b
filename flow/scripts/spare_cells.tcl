# spare cells for a later metal-only change: a group of small gates at each point of a regular grid
# over the core, with a flip-flop in every other group. Inputs are tied low through tie cells of
# their own, outputs stay open, and the flip-flops' clock and reset pins are tied off with the rest.
# The groups are placed after the scan chains are stitched, so they join no chain, and the detailed
# placer legalizes them with the padding of their kind
set spare_gates {sg13g2_inv_2 sg13g2_buf_2 sg13g2_nand2_2 sg13g2_nor2_2 sg13g2_a22oi_1 sg13g2_mux2_1}
set spare_flop sg13g2_dfrbpq_1
set spare_columns 10
set spare_rows 8
# a tie cell drives at most this many inputs, within the library's fanout limit
set tie_fanout 8

set db [ord::get_db]
set block [ord::get_db_block]
set core [$block getCoreArea]
set step_x [expr {([$core xMax] - [$core xMin]) / $spare_columns}]
set step_y [expr {([$core yMax] - [$core yMin]) / $spare_rows}]

# keep clear of the memories and their channels
set ::spare_keep_out 20000
proc inside_macro {x y} {
  set keep_out $::spare_keep_out
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    if {$x > [$box xMin] - $keep_out && $x < [$box xMax] + $keep_out && $y > [$box yMin] - $keep_out && $y < [$box yMax] + $keep_out} {
      return 1
    }
  }
  return 0
}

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
for {set row 0} {$row < $spare_rows} {incr row} {
  for {set column 0} {$column < $spare_columns} {incr column} {
    set x [expr {int([$core xMin] + ($column + 0.5) * $step_x)}]
    set y [expr {int([$core yMin] + ($row + 0.5) * $step_y)}]
    if {[inside_macro $x $y]} {
      continue
    }
    set kinds $spare_gates
    if {$groups % 2 == 0} {
      lappend kinds $spare_flop
    }

    # cells of the group side by side
    set inputs {}
    set offset 0
    foreach kind $kinds {
      set master [$db findMaster $kind]
      set inst [odb::dbInst_create $block $master spare_${groups}_[string map {sg13g2_ {}} $kind]]
      $inst setLocation [expr {$x + $offset}] $y
      $inst setPlacementStatus PLACED
      set offset [expr {$offset + [$master getWidth] + 2000}]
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
      set offset [expr {$offset + [$tie_master getWidth] + 2000}]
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
