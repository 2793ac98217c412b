source [file join [file dirname [info script]] reserved_tracks.tcl]
source [file join [file dirname [info script]] clock_nets.tcl]
source [file join [file dirname [info script]] layout_plan.tcl]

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
set violations [dict create tracks 0 trunk 0 padding 0 abstract 0]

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
set reserved [lsort -integer [reserved_metal5_tracks $block]]

# the lowest reserved track that a shape from low to high comes within reach
# of, or an empty string
proc reserved_track_at {low high} {
  upvar #0 reserved reserved reach reach
  set index [expr {[lsearch -sorted -integer -bisect $reserved [expr {$low - $reach}]] + 1}]
  set centre [lindex $reserved $index]
  if {$centre ne "" && $centre - $reach < $high} {
    return $centre
  }
  return ""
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
  if {[reserved_track_at $y1 $y2] ne ""} {
    violation tracks "$owner Metal5 ([um $x1] [um $y1]) ([um $x2] [um $y2])"
  }
}

# trunk clock wires below Metal4 are allowed only within 2 um of a pin of the
# net, where the router climbs from the cell pin to Metal4
set metal4_level [[$tech findLayer Metal4] getRoutingLevel]
set margin [expr {2 * $dbu}]
set trunk_nets [trunk_clock_nets $block]
# the net into a clock gate follows the trunk rule even where it also reaches registers
set gate_count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} {
    continue
  }
  incr gate_count
  set net [[$inst findITerm CLK] getNet]
  if {$net ne "NULL" && $net ni $trunk_nets} {
    lappend trunk_nets $net
  }
}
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

# abstract view: held against the keep-out and the reserved tracks of this
# database, so the two are checked against each other
proc read_abstract {path} {
  set file [open $path]
  set lines [split [read $file] "\n"]
  close $file
  set abstract [dict create macro "" size {} foreign {0 0} origin {0 0} obs 0 shapes {}]
  set section top
  set owner ""
  set layer ""
  set pending ""
  set number 0
  foreach line $lines {
    incr number
    set line [string trim [regsub {#.*} $line ""]]
    if {$pending ne ""} {
      set line "$pending $line"
      set pending ""
    }
    set words [regexp -inline -all {\S+} $line]
    set keyword [lindex $words 0]
    if {$keyword eq ""} {
      continue
    }
    if {$keyword in {RECT POLYGON} && [lindex $words end] ne ";"} {
      set pending $line
      continue
    }
    switch -- $section {
      top -
      done {
        if {$keyword eq "MACRO"} {
          if {[dict get $abstract macro] ne ""} {
            error "line $number: a second macro [lindex $words 1]"
          }
          dict set abstract macro [lindex $words 1]
          set section macro
        }
      }
      macro {
        switch -- $keyword {
          SIZE {
            if {[llength $words] != 5 || [lindex $words 2] ne "BY"} {
              error "line $number: cannot read '$line'"
            }
            dict set abstract size [lmap index {1 3} {lindex $words $index}]
          }
          FOREIGN {
            if {[llength $words] >= 5} {
              dict set abstract foreign [lrange $words 2 3]
            }
          }
          ORIGIN {
            dict set abstract origin [lrange $words 1 2]
          }
          PIN {
            set owner "pin [lindex $words 1]"
            set section pin
          }
          OBS {
            set owner obstruction
            set layer ""
            set section shapes
            dict set abstract obs 1
          }
          END {
            if {[lindex $words 1] eq [dict get $abstract macro]} {
              set section done
            }
          }
        }
      }
      pin {
        if {$keyword eq "PORT"} {
          set layer ""
          set section shapes
        } elseif {$keyword eq "END" && [llength $words] == 2} {
          set section macro
        }
      }
      shapes {
        switch -- $keyword {
          LAYER {
            set layer [lindex $words 1]
          }
          RECT -
          POLYGON {
            set values [lrange $words 1 end-1]
            if {[lindex $values 0] eq "MASK"} {
              set values [lrange $values 2 end]
            }
            set count [llength $values]
            set numbers [expr {$count % 2 == 0}]
            foreach value $values {
              if {![string is double -strict $value]} {
                set numbers 0
              }
            }
            if {$layer eq "" || !$numbers || ($keyword eq "RECT" && $count != 4) || ($keyword eq "POLYGON" && $count < 6)} {
              error "line $number: cannot read '$line'"
            }
            if {$keyword eq "RECT"} {
              lassign $values x1 y1 x2 y2
              set values [list $x1 $y1 $x2 $y1 $x2 $y2 $x1 $y2]
            }
            dict lappend abstract shapes [list $owner $layer $values]
          }
          CLASS {
            if {$owner eq "obstruction"} {
              error "line $number: cannot read '$line'"
            }
          }
          END {
            set section [expr {$owner eq "obstruction" ? "macro" : "pin"}]
          }
          default {
            error "line $number: cannot read '$line'"
          }
        }
      }
    }
  }
  if {[dict get $abstract macro] eq ""} {
    error "no macro in $path"
  }
  if {$section ne "done"} {
    error "macro [dict get $abstract macro] is not closed in $path"
  }
  foreach item {size foreign origin} {
    foreach value [dict get $abstract $item] {
      if {![string is double -strict $value]} {
        error "cannot read [string toupper $item] '[dict get $abstract $item]'"
      }
    }
  }
  return $abstract
}

# area that a polygon (x y pairs) shares with a box; polygons are clipped
# exactly, because an L-shaped outline's bounding box covers the keep-out
proc shared_area {points box} {
  lassign $box bx1 by1 bx2 by2
  foreach {axis bound sign} [list 0 $bx1 1 1 $by1 1 0 $bx2 -1 1 $by2 -1] {
    set count [expr {[llength $points] / 2}]
    set clipped {}
    for {set i 0} {$i < $count} {incr i} {
      set j [expr {($i + 1) % $count}]
      set a [lrange $points [expr {2 * $i}] [expr {2 * $i + 1}]]
      set b [lrange $points [expr {2 * $j}] [expr {2 * $j + 1}]]
      set side_a [expr {$sign * ([lindex $a $axis] - $bound)}]
      set side_b [expr {$sign * ([lindex $b $axis] - $bound)}]
      if {$side_a >= 0} {
        lappend clipped {*}$a
      }
      if {($side_a >= 0) != ($side_b >= 0)} {
        set t [expr {double($side_a) / ($side_a - $side_b)}]
        lappend clipped [expr {[lindex $a 0] + $t * ([lindex $b 0] - [lindex $a 0])}] \
          [expr {[lindex $a 1] + $t * ([lindex $b 1] - [lindex $a 1])}]
      }
    }
    set points $clipped
    if {[llength $points] < 6} {
      return 0
    }
  }
  set area 0.0
  set count [expr {[llength $points] / 2}]
  for {set i 0} {$i < $count} {incr i} {
    set j [expr {($i + 1) % $count}]
    lassign [lrange $points [expr {2 * $i}] [expr {2 * $i + 1}]] x1 y1
    lassign [lrange $points [expr {2 * $j}] [expr {2 * $j + 1}]] x2 y2
    set area [expr {$area + $x1 * $y2 - $x2 * $y1}]
  }
  expr {abs($area) / 2}
}

proc bounds {points} {
  set xs [lmap {x y} $points {set x}]
  set ys [lmap {x y} $points {set y}]
  list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]
}

set die [$block getDieArea]
set keep_x1 [expr {round([$die xMax] - [$die dx] * $::plan(keepout_width_share))}]
set keep_y1 [expr {round([$die yMax] - [$die dy] * $::plan(keepout_height_share))}]
set keepout [list $keep_x1 $keep_y1 [$die xMax] [$die yMax]]
set signal_layers {Metal1 Metal2 Metal3 Metal4 Metal5}
set abstract_lef [expr {[info exists ::env(ABSTRACT_LEF)] ? $::env(ABSTRACT_LEF) : ""}]
set abstract_shapes 0
set outline_shapes 0
if {$abstract_lef eq ""} {
  violation abstract "ABSTRACT_LEF is not set"
} elseif {[catch {read_abstract $abstract_lef} abstract]} {
  violation abstract "cannot check $abstract_lef: $abstract"
} else {
  set name [$block getName]
  if {[dict get $abstract macro] ne $name} {
    violation abstract "macro [dict get $abstract macro] in place of $name"
  }

  # size and origin
  set size [lmap value [dict get $abstract size] {expr {round($value * $dbu)}}]
  if {$size ne [list [$die dx] [$die dy]]} {
    violation abstract "size '[dict get $abstract size]' is not the die's [um [$die dx]] by [um [$die dy]]"
  }
  foreach item {foreign origin} {
    if {[lmap value [dict get $abstract $item] {expr {round($value * $dbu)}}] ne {0 0}} {
      violation abstract "[string toupper $item] '[dict get $abstract $item]' is not the die's lower left corner"
    }
  }
  if {![dict get $abstract obs]} {
    violation abstract "no OBS section"
  }

  # keep-out, overlap outline and reserved tracks
  foreach shape [dict get $abstract shapes] {
    lassign $shape owner layer values
    if {$layer ne "OVERLAP" && [$tech findLayer $layer] eq "NULL"} {
      violation abstract "$owner on layer $layer, which the technology does not have"
      continue
    }
    set points {}
    foreach {x y} $values {
      lappend points [expr {round($x * $dbu) + [$die xMin]}] [expr {round($y * $dbu) + [$die yMin]}]
    }
    lassign [bounds $points] x1 y1 x2 y2
    set where "([um $x1] [um $y1]) ([um $x2] [um $y2])"
    if {$layer eq "OVERLAP"} {
      incr outline_shapes
      if {[shared_area $points $keepout] > 0} {
        violation abstract "overlap outline $where covers the keep-out"
      }
      continue
    }
    if {$layer ni $signal_layers} {
      continue
    }
    incr abstract_shapes
    if {[shared_area $points $keepout] > 0} {
      violation abstract "$owner $layer $where in the keep-out"
    }
    if {$layer ne "Metal5"} {
      continue
    }
    set index [expr {[lsearch -sorted -integer -bisect $reserved [expr {$y1 - $reach}]] + 1}]
    foreach centre [lrange $reserved $index end] {
      if {$centre - $reach >= $y2} {
        break
      }
      set band [list [$die xMin] [expr {$centre - $reach}] [$die xMax] [expr {$centre + $reach}]]
      if {[shared_area $points $band] > 0} {
        violation abstract "$owner Metal5 $where within [um $reach] um of the reserved track at y = [um $centre]"
        break
      }
    }
  }
  if {$outline_shapes == 0} {
    violation abstract "no overlap outline"
  }
}

puts $report ""
puts $report "reserved Metal5 tracks: [llength $reserved], Metal5 shapes: [llength $metal5_shapes], on a reserved track: [dict get $violations tracks]"
puts $report "trunk clock nets: [llength $trunk_nets] (with the nets into $gate_count clock gates), wires below Metal4 away from a pin: [dict get $violations trunk]"
set lengths {}
foreach layer [lsort [dict keys $trunk_length]] {
  lappend lengths "$layer [format %.0f [expr {double([dict get $trunk_length $layer]) / $dbu}]] um"
}
puts $report "trunk clock wire by layer, vias and pin stacks included: [join $lengths {, }]"
puts $report "cells under the padding rule: $padded_count, unpadded: [dict get $violations padding]"
puts $report "abstract [file tail $abstract_lef]: $abstract_shapes shapes on Metal1 to Metal5, $outline_shapes in the overlap outline, keep-out from ([um $keep_x1] [um $keep_y1]), breaches: [dict get $violations abstract]"
set total [tcl::mathop::+ {*}[dict values $violations]]
puts $report [expr {$total ? "rules: FAIL ($total violations)" : "rules: PASS"}]
close $report
puts "rules report: [expr {$total ? "$total violations" : "clean"}], see $::env(RULES_REPORT)"
exit [expr {$total ? 1 : 0}]
