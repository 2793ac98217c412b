source $::env(FLOW_SCRIPTS)/layout_plan.tcl

proc read_captures {inst} {
  set captures {}
  foreach output [$inst getITerms] {
    if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
      continue
    }
    set nets [list [$output getNet]]
    set found {}
    for {set level 0} {$level < 3} {incr level} {
      set next {}
      foreach net $nets {
        foreach load [$net getITerms] {
          set cell [$load getInst]
          if {![$load isInputSignal] || [$cell isBlock]} {
            continue
          }
          if {[$cell findITerm CLK] ne "NULL"} {
            if {[[$load getMTerm] getName] eq "D"} {
              lappend found $cell
            }
            continue
          }
          foreach cell_output [$cell getITerms] {
            if {[$cell_output isOutputSignal] && [$cell_output getNet] ne "NULL"} {
              lappend next [$cell_output getNet]
            }
          }
        }
      }
      set nets $next
    }
    if {[llength $found]} {
      lappend captures [list $output [lsort -unique $found]]
    }
  }
  return $captures
}

proc capture_registers {} {
  set block [ord::get_db_block]
  set registers {}
  foreach pattern $::env(CAPTURE_MACROS) {
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
        lappend registers [list $inst [read_captures $inst]]
      }
    }
  }
  return $registers
}

# each register that takes a read bit stands just outside the pin-side halo in line with its bit's
# pin, one row further out for each further register of that bit. They are held through global
# placement, so that the cells around them are placed for that position, and freed after it
proc place_captures {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set halo [expr {round($::plan(halo_pin) * $dbu)}]
  set row [expr {round($::plan(row_height) * $dbu)}]
  set placed {}
  foreach entry [capture_registers] {
    lassign $entry macro captures
    set box [$macro getBBox]
    set count 0
    foreach capture $captures {
      lassign $capture output registers
      lassign [$output getAvgXY] found pin_x pin_y
      set upward [expr {$pin_y > ([$box yMin] + [$box yMax]) / 2}]
      set depth 0
      foreach register $registers {
        if {[dict exists $placed $register]} {
          continue
        }
        set width [[$register getMaster] getWidth]
        set core [$block getCoreArea]
        set x [expr {min(max($pin_x - $width / 2, [$core xMin]), [$core xMax] - $width)}]
        if {$upward} {
          set y [expr {[$box yMax] + $halo + $depth * $row}]
        } else {
          set y [expr {[$box yMin] - $halo - ($depth + 1) * $row}]
        }
        $register setLocation $x $y
        $register setPlacementStatus FIRM
        dict set placed $register 1
        incr depth
        incr count
      }
    }
    utl::info FLW 990 "[$macro getName]: $count capture registers placed at its output pins"
  }
}

proc release_captures {} {
  set count 0
  foreach entry [capture_registers] {
    foreach capture [lindex $entry 1] {
      foreach register [lindex $capture 1] {
        if {[$register getPlacementStatus] eq "FIRM"} {
          $register setPlacementStatus PLACED
          incr count
        }
      }
    }
  }
  utl::info FLW 991 "$count capture registers freed for legalization"
}

# held again, where they stand, through the repair after the clock tree (CAPTURE_HOLD_AFTER_TREE),
# and freed by name afterwards, since the repair's buffers can take a register out of the trace
proc hold_captures {} {
  set ::held_captures {}
  foreach entry [capture_registers] {
    foreach capture [lindex $entry 1] {
      foreach register [lindex $capture 1] {
        if {[$register getPlacementStatus] eq "PLACED"} {
          $register setPlacementStatus FIRM
          lappend ::held_captures [$register getName]
        }
      }
    }
  }
  utl::info FLW 976 "[llength $::held_captures] capture registers held where they stand"
}

proc release_held_captures {} {
  set block [ord::get_db_block]
  set count 0
  foreach name $::held_captures {
    set register [$block findInst $name]
    if {$register eq "NULL"} {
      utl::error FLW 977 "held capture register $name is gone"
    }
    if {[$register getPlacementStatus] eq "FIRM"} {
      $register setPlacementStatus PLACED
      incr count
    }
  }
  utl::info FLW 978 "$count of [llength $::held_captures] held capture registers freed"
}
