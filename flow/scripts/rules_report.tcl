source [file join [file dirname [info script]] reserved_tracks.tcl]
source [file join [file dirname [info script]] clock_nets.tcl]

set design $::env(RULES_DB)
if {[file extension $design] eq ".def"} {
  foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) [expr {[info exists ::env(ADDITIONAL_LEFS)] ? $::env(ADDITIONAL_LEFS) : ""}]] {
    read_lef $lef
  }
  read_def $design
} else {
  read_db $design
}
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set report [open $::env(RULES_REPORT) w]
set violations [dict create tracks 0 trunk 0 padding 0]

proc um {value} {
  format %.3f [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc violation {kind text} {
  upvar #0 violations violations report report
  dict incr violations $kind
  if {[dict get $violations $kind] <= 200} {
    puts $report "  $kind: $text"
  }
}

proc via_boxes {via_shape layer} {
  set via [$via_shape getTechVia]
  set x [expr {[$via_shape xMin] - [[$via getBBox] xMin]}]
  set y [expr {[$via_shape yMin] - [[$via getBBox] yMin]}]
  set boxes {}
  foreach box [$via getBoxes] {
    if {[$box getTechLayer] eq $layer} {
      lappend boxes [list [expr {[$box xMin] + $x}] [expr {[$box yMin] + $y}] [expr {[$box xMax] + $x}] [expr {[$box yMax] + $y}]]
    }
  }
  return $boxes
}

# every routed shape of a net: {layer xMin yMin xMax yMax}, vias as their
# boxes on each metal
proc net_shapes {net} {
  set shapes {}
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set iterator [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    $iterator begin $wire
    while {[$iterator next $shape]} {
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        foreach layer [list [$via getBottomLayer] [$via getTopLayer]] {
          foreach box [via_boxes $shape $layer] {
            lappend shapes [list $layer {*}$box]
          }
        }
      } else {
        lappend shapes [list [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        foreach part [$box getViaBoxes] {
          lappend shapes [list [$part getTechLayer] [$part xMin] [$part yMin] [$part xMax] [$part yMax]]
        }
      } else {
        lappend shapes [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return $shapes
}

# reserved Metal5 tracks: a shape must keep a wire's spacing from a wire on
# the track, as the frame-memory bus needs
set metal5 [$tech findLayer Metal5]
set reach [expr {[$metal5 getWidth] / 2 + [$metal5 getSpacing]}]
set reserved [reserved_metal5_tracks $block]
set first [lindex $reserved 0]
set pitch [expr {[lindex $reserved 1] - $first}]
proc on_reserved {low high} {
  upvar #0 first first pitch pitch reach reach
  set track [expr {int(ceil(double($low - $reach - $first) / $pitch))}]
  set centre [expr {$first + max($track, 0) * $pitch}]
  expr {$centre - $reach < $high && $centre + $reach > $low}
}
set metal5_shapes {}
foreach net [$block getNets] {
  foreach shape [net_shapes $net] {
    if {[lindex $shape 0] eq $metal5} {
      lappend metal5_shapes [list "net [$net getName]" {*}[lrange $shape 1 end]]
    }
  }
}
foreach bterm [$block getBTerms] {
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      if {[$box getTechLayer] eq $metal5} {
        lappend metal5_shapes [list "pin [$bterm getName]" [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
}
foreach fill [$block getFills] {
  if {[$fill getTechLayer] eq $metal5} {
    set box [$fill getRect]
    lappend metal5_shapes [list fill [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
# cells and macros with Metal5 in their view count with their whole outline
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set drawn 0
  foreach box [$master getObstructions] {
    if {[$box getTechLayer] eq $metal5} {
      set drawn 1
    }
  }
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[$box getTechLayer] eq $metal5} {
          set drawn 1
        }
      }
    }
  }
  if {$drawn} {
    set box [$inst getBBox]
    lappend metal5_shapes [list "cell [$inst getName]" [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
foreach shape $metal5_shapes {
  lassign $shape owner x1 y1 x2 y2
  if {[on_reserved $y1 $y2]} {
    violation tracks "$owner Metal5 ([um $x1] [um $y1]) ([um $x2] [um $y2])"
  }
}

# trunk clock wires below Metal4 are allowed only within 2 um of a pin of the
# net, where the router climbs from the cell pin to Metal4
set metal4_level [[$tech findLayer Metal4] getRoutingLevel]
set margin [expr {2 * $dbu}]
set trunk_nets [trunk_clock_nets $block]
set trunk_length [dict create]
foreach net $trunk_nets {
  set pins {}
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    lappend pins [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
  }
  foreach shape [net_shapes $net] {
    lassign $shape layer x1 y1 x2 y2
    if {[$layer getType] ne "ROUTING"} {
      continue
    }
    dict incr trunk_length [$layer getName] [expr {max($x2 - $x1, $y2 - $y1)}]
    if {[$layer getRoutingLevel] >= $metal4_level} {
      continue
    }
    set at_pin 0
    foreach pin $pins {
      lassign $pin px1 py1 px2 py2
      if {$x1 >= $px1 && $y1 >= $py1 && $x2 <= $px2 && $y2 <= $py2} {
        set at_pin 1
        break
      }
    }
    if {!$at_pin} {
      violation trunk "[$net getName] [$layer getName] ([um $x1] [um $y1]) ([um $x2] [um $y2])"
    }
  }
}

# padding: a cell with five or more signal and clock pins keeps a free site
# on each side from its neighbours in the row; fill and decap are no neighbours
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set rows [dict create]
set padded_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isCore] || ![$inst isPlaced]} {
    continue
  }
  set pins 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {SIGNAL CLOCK}} {
      incr pins
    }
  }
  if {$pins == 0} {
    continue
  }
  set box [$inst getBBox]
  dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [expr {$pins >= 5}] [$inst getName]]
}
dict for {y cells} $rows {
  set cells [lsort -integer -index 0 $cells]
  set count [llength $cells]
  for {set i 0} {$i < $count} {incr i} {
    lassign [lindex $cells $i] x1 x2 padded name
    if {!$padded} {
      continue
    }
    incr padded_count
    if {$i > 0 && [lindex $cells $i-1 1] > $x1 - $site_width} {
      violation padding "$name at ([um $x1] [um $y]) touches [lindex $cells $i-1 3] on the left"
    }
    if {$i < $count - 1 && [lindex $cells $i+1 0] < $x2 + $site_width} {
      violation padding "$name at ([um $x1] [um $y]) touches [lindex $cells $i+1 3] on the right"
    }
  }
}

puts $report ""
puts $report "reserved Metal5 tracks: [llength $reserved], Metal5 shapes: [llength $metal5_shapes], on a reserved track: [dict get $violations tracks]"
puts $report "trunk clock nets: [llength $trunk_nets], wires below Metal4 away from a pin: [dict get $violations trunk]"
set lengths {}
foreach layer [lsort [dict keys $trunk_length]] {
  lappend lengths "$layer [format %.0f [expr {double([dict get $trunk_length $layer]) / $dbu}]] um"
}
puts $report "trunk clock wire by layer, vias and pin stacks included: [join $lengths {, }]"
puts $report "cells under the padding rule: $padded_count, unpadded: [dict get $violations padding]"
set total [expr {[dict get $violations tracks] + [dict get $violations trunk] + [dict get $violations padding]}]
puts $report [expr {$total ? "rules: FAIL ($total violations)" : "rules: PASS"}]
close $report
puts "rules report: [expr {$total ? "$total violations" : "clean"}], see $::env(RULES_REPORT)"
exit [expr {$total ? 1 : 0}]
