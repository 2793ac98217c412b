# points of the spare groups, in database units and in the order in which the groups are numbered
set ::spare(gates) {sg13g2_inv_2 sg13g2_buf_2 sg13g2_nand2_2 sg13g2_nor2_2 sg13g2_a22oi_1 sg13g2_mux2_1}
set ::spare(flop) sg13g2_dfrbpq_1
set ::spare(columns) 10
set ::spare(rows) 8
# a tie cell drives at most this many inputs, within the library's fanout limit
set ::spare(tie_fanout) 8
# clearance from the memories and gap between the cells of a group
set ::spare(keep_out) 20000
set ::spare(gap) 2000
set ::spare(least) 300

proc inside_macro {x y} {
  set keep_out $::spare(keep_out)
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

proc spare_kinds {group} {
  set kinds $::spare(gates)
  if {$group % 2 == 0} {
    lappend kinds $::spare(flop)
  }
  return $kinds
}

# width of a group with its flip-flop and ties, as spare_cells.tcl sets the cells side by side
proc spare_group_width {} {
  set db [ord::get_db]
  set width 0
  set inputs 0
  foreach kind [spare_kinds 0] {
    set master [$db findMaster $kind]
    set width [expr {$width + [$master getWidth] + $::spare(gap)}]
    foreach mterm [$master getMTerms] {
      if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] ni {POWER GROUND}} {
        incr inputs
      }
    }
  }
  set ties [expr {($inputs + $::spare(tie_fanout) - 1) / $::spare(tie_fanout)}]
  expr {$width + $ties * ([[$db findMaster sg13g2_tielo] getWidth] + $::spare(gap))}
}

# free stretches of one row: the core's width less every hard blockage and every memory with its
# clearance that reaches into the row
proc row_stretches {bottom top} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set boxes {}
  foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} {
      set box [$blockage getBBox]
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      set keep_out $::spare(keep_out)
      lappend boxes [list [expr {[$box xMin] - $keep_out}] [expr {[$box yMin] - $keep_out}] \
        [expr {[$box xMax] + $keep_out}] [expr {[$box yMax] + $keep_out}]]
    }
  }
  set stretches [list [list [$core xMin] [$core xMax]]]
  foreach box $boxes {
    lassign $box x1 y1 x2 y2
    if {$y1 >= $top || $y2 <= $bottom} {
      continue
    }
    set remaining {}
    foreach stretch $stretches {
      lassign $stretch left right
      if {$x2 <= $left || $x1 >= $right} {
        lappend remaining $stretch
        continue
      }
      if {$x1 > $left} { lappend remaining [list $left $x1] }
      if {$x2 < $right} { lappend remaining [list $x2 $right] }
    }
    set stretches $remaining
  }
  return $stretches
}

proc spare_points {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set points {}

  # the regular grid of vpe_lp: each point of a ten by eight grid that keeps clear of the memories
  if {$::env(SPARE_GRID) eq "regular"} {
    set step_x [expr {([$core xMax] - [$core xMin]) / $::spare(columns)}]
    set step_y [expr {([$core yMax] - [$core yMin]) / $::spare(rows)}]
    for {set row 0} {$row < $::spare(rows)} {incr row} {
      for {set column 0} {$column < $::spare(columns)} {incr column} {
        set x [expr {int([$core xMin] + ($column + 0.5) * $step_x)}]
        set y [expr {int([$core yMin] + ($row + 0.5) * $step_y)}]
        if {![inside_macro $x $y]} {
          lappend points [list $x $y]
        }
      }
    }
    return $points
  }
  if {$::env(SPARE_GRID) ne "memories"} {
    utl::error FLW 944 "SPARE_GRID is $::env(SPARE_GRID), not regular or memories"
  }

  # from the memory places: in each eighth of the core's height the row with the most free length,
  # with groups spread over its free stretches about a tenth of the core's width apart
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set step_x [expr {double([$core dx]) / $::spare(columns)}]
  set band_height [expr {double([$core dy]) / $::spare(rows)}]
  set group_width [spare_group_width]
  for {set band 0} {$band < $::spare(rows)} {incr band} {
    set centre [expr {[$core yMin] + ($band + 0.5) * $band_height}]
    set best_length -1
    set best_stretches {}
    set best_y 0
    for {set y [$core yMin]} {$y + $row_height <= [$core yMax]} {incr y $row_height} {
      set middle [expr {$y + $row_height / 2.0}]
      if {int(($middle - [$core yMin]) / $band_height) != $band} {
        continue
      }
      set stretches [row_stretches $y [expr {$y + $row_height}]]
      set length 0
      foreach stretch $stretches {
        lassign $stretch left right
        incr length [expr {$right - $left}]
      }
      if {$length > $best_length || ($length == $best_length && abs($middle - $centre) < abs($best_y + $row_height / 2.0 - $centre))} {
        set best_length $length
        set best_stretches $stretches
        set best_y $y
      }
    }
    foreach stretch $best_stretches {
      lassign $stretch left right
      if {$right - $left < $group_width} {
        continue
      }
      set count [expr {max(1, int(round(($right - $left) / $step_x)))}]
      set slot [expr {double($right - $left) / $count}]
      for {set i 0} {$i < $count} {incr i} {
        set x [expr {int($left + ($i + 0.5) * $slot - $group_width / 2.0)}]
        set x [expr {min(max($x, $left), $right - $group_width)}]
        lappend points [list $x $best_y]
      }
    }
  }
  return $points
}

# groups, spares and groups in each eighth of the core's height, which the floorplan and scan check
# asks of the placed layout
proc report_spare_points {points} {
  set core [[ord::get_db_block] getCoreArea]
  set groups [llength $points]
  set gates [expr {$groups * [llength $::spare(gates)]}]
  set flops [expr {($groups + 1) / 2}]
  set bands [lrepeat $::spare(rows) 0]
  foreach point $points {
    set band [expr {min($::spare(rows) - 1, $::spare(rows) * ([lindex $point 1] - [$core yMin]) / [$core dy])}]
    lset bands $band [expr {[lindex $bands $band] + 1}]
  }
  utl::info FLW 942 "spare grid $::env(SPARE_GRID): $groups groups, [expr {$gates + $flops}] spares ($gates gates,\
    $flops flip-flops), groups in each eighth of the core's height from the south: $bands"
  if {$gates + $flops < $::spare(least) || 0 in $bands} {
    utl::error FLW 943 "the spare grid gives [expr {$gates + $flops}] spares with groups in each eighth $bands;\
      at least $::spare(least) in every eighth are needed"
  }
}
