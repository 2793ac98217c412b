read_db $::env(CHECK_DB)
set stage $::env(CHECK_STAGE)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set failures 0

# spares that a metal-only change used, which it lists
set used [dict create]
if {[info exists ::env(SPARES_USED)] && $::env(SPARES_USED) ne ""} {
  set fh [open $::env(SPARES_USED)]
  foreach name [split [string trim [read $fh]] \n] {
    dict set used $name 0
  }
  close $fh
}

proc check {ok text} {
  upvar #0 failures failures
  puts [format "%-4s %s" [expr {$ok ? "ok" : "FAIL"}] $text]
  if {!$ok} {
    incr failures
  }
}

# output pin of a buffer or an inverter, with 1 for an inverter; NULL for any other cell
proc repeater_output {inst} {
  set master [[$inst getMaster] getName]
  if {[llength [$inst getITerms]] > 4} {
    return {NULL 0}
  }
  if {[string match "sg13g2_buf_*" $master] || [string match "sg13g2_dlygate*" $master]} {
    return [list [$inst findITerm X] 0]
  }
  if {[string match "sg13g2_inv_*" $master]} {
    return [list [$inst findITerm Y] 1]
  }
  return {NULL 0}
}

proc overlaps {box x1 y1 x2 y2} {
  expr {[$box xMin] < $x2 && [$box xMax] > $x1 && [$box yMin] < $y2 && [$box yMax] > $y1}
}

proc covers {box x1 y1 x2 y2} {
  expr {[$box xMin] <= $x1 && [$box yMin] <= $y1 && [$box xMax] >= $x2 && [$box yMax] >= $y2}
}

# keep-out: north-east corner, a fifth of the die's width by a quarter of its height
set keep_x1 [expr {[$die xMax] - [$die dx] / 5}]
set keep_y1 [expr {[$die yMax] - [$die dy] / 4}]
set keep_x2 [$die xMax]
set keep_y2 [$die yMax]
set inside [list [expr {$keep_x1 + $dbu}] [expr {$keep_y1 + $dbu}] $keep_x2 $keep_y2]
set blocked 0
foreach blockage [$block getBlockages] {
  if {[covers [$blockage getBBox] {*}$inside]} {
    set blocked 1
  }
}
check $blocked "keep-out has a placement blockage"
foreach name {Metal1 Metal2 Metal3 Metal4 Metal5} {
  set layer [$tech findLayer $name]
  set covered 0
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] eq $layer && [covers $box {*}$inside]} {
      set covered 1
    }
  }
  check $covered "keep-out has a $name obstruction"
}
set rows 0
foreach row [$block getRows] {
  if {[overlaps [$row getBBox] {*}$inside]} {
    incr rows
  }
}
check [expr {$rows == 0}] "keep-out holds no rows ($rows)"
set cells {}
foreach inst [$block getInsts] {
  if {[$inst isPlaced] && [overlaps [$inst getBBox] {*}$inside]} {
    lappend cells [$inst getName]
  }
}
check [expr {[llength $cells] == 0}] "keep-out holds no cells ([llength $cells]: [lrange $cells 0 4])"
set level5 [[$tech findLayer Metal5] getRoutingLevel]
set shapes 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set parts [expr {[$box isVia] ? [$box getViaBoxes] : [list $box]}]
      foreach part $parts {
        set layer [$part getTechLayer]
        if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] <= $level5 && [overlaps $part {*}$inside]} {
          incr shapes
        }
      }
    }
  }
  set wire [$net getWire]
  if {$wire ne "NULL" && [overlaps [$wire getBBox] {*}$inside]} {
    set iterator [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    $iterator begin $wire
    while {[$iterator next $shape]} {
      set layer [expr {[$shape isVia] ? [[$shape getTechVia] getBottomLayer] : [$shape getTechLayer]}]
      if {[$layer getRoutingLevel] <= $level5 && [overlaps $shape {*}$inside]} {
        incr shapes
      }
    }
  }
}
check [expr {$shapes == 0}] "keep-out holds no Metal1 to Metal5 shapes ($shapes)"

# pin sides, clock pins on Metal4
set sides {pix_* west res_* east ahb_* south clk_* south rst_* south scan_* south}
set misplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set side ""
  foreach {pattern edge} $sides {
    if {[string match $pattern $name]} {
      set side $edge
    }
  }
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      set at [dict create west [expr {[$box xMin] <= [$die xMin]}] east [expr {[$box xMax] >= [$die xMax]}] \
        south [expr {[$box yMin] <= [$die yMin]}] north [expr {[$box yMax] >= [$die yMax]}]]
      if {$side eq "" || ![dict get $at $side]} {
        lappend misplaced $name
      }
      if {[string match clk_* $name] && [[$box getTechLayer] getName] ne "Metal4"} {
        lappend misplaced "$name (layer)"
      }
    }
  }
}
check [expr {[llength $misplaced] == 0}] "ports on their edges ([llength $misplaced]: [lrange $misplaced 0 4])"

# macro orientations
set orientations {*u_pmem* MX *u_dmem* MX *u_ucode* MX *u_bank0* R0 *u_bank1* R0 \
  *u_bank2* MX *u_bank3* MX *u_curblk* MX *u_resbuf* R0}
set macros 0
set wrong {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  incr macros
  set expected ""
  foreach {pattern orient} $orientations {
    if {[string match $pattern [$inst getName]]} {
      set expected $orient
    }
  }
  if {$expected ne [$inst getOrient]} {
    lappend wrong "[$inst getName] [$inst getOrient]"
  }
}
check [expr {$macros == 9 && [llength $wrong] == 0}] "nine macros in their orientations ($macros; [lrange $wrong 0 3])"

# routing layers: signals on Metal2 to Metal5 as the flow sets them, none above
set top [$tech findRoutingLayer [$block getMaxRoutingLayer]]
check [expr {[$top getName] eq $::env(MAX_ROUTING_LAYER) && [$top getName] eq "Metal5"}] \
  "signal routing ends on Metal5 ([$top getName], flow $::env(MAX_ROUTING_LAYER))"

if {$stage eq "floorplan"} {
  # utilisation at the start: scan-mapped cells over the core that macros, halos and the keep-out leave
  set core [$block getCoreArea]
  set taken [odb::newSetFromRect 0 0 0 0]
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    set taken [odb::orSet $taken [odb::newSetFromRect [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
  }
  set cell_area 0.0
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[[$inst getMaster] isBlock]} {
      set taken [odb::orSet $taken [odb::newSetFromRect [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
    } else {
      set cell_area [expr {$cell_area + double([$box dx]) * [$box dy]}]
    }
  }
  set taken [odb::andSet $taken [odb::newSetFromRect [$core xMin] [$core yMin] [$core xMax] [$core yMax]]]
  set taken_area 0.0
  foreach box [odb::getRectangles $taken] {
    set taken_area [expr {$taken_area + double([$box dx]) * [$box dy]}]
  }
  set free [expr {double([$core dx]) * [$core dy] - $taken_area}]
  set utilisation [expr {$cell_area / $free}]
  set target $::env(CORE_UTILIZATION_TARGET)
  if {[info exists ::env(OUTLINE_LEF)] && $::env(OUTLINE_LEF) ne ""} {
    # a drop-in takes its outline from an abstract, so its utilisation follows from its cells; up to
    # three points over the target leave placement and repair the room that sizing gave 1.0
    check [expr {$utilisation <= $target + 0.03}] \
      [format "utilisation at the start %.1f%% in the outline of [file tail $::env(OUTLINE_LEF)] (at most %.0f%%, free %.0f um2)" \
        [expr {100 * $utilisation}] [expr {100 * ($target + 0.03)}] [expr {$free / $dbu / $dbu}]]
  } else {
    check [expr {abs($utilisation - $target) <= 0.01}] \
      [format "utilisation at the start %.1f%% (target %.0f%%, free %.0f um2)" [expr {100 * $utilisation}] [expr {100 * $target}] [expr {$free / $dbu / $dbu}]]
  }
}

if {$stage eq "placed"} {
  # scan enable: a tree of buffers and inverter pairs within the fanout limit of 8 reaches every
  # scan flop; timing repair at placement builds some branches from inverters
  set pending [list [list [[$block findBTerm scan_en] getNet] 0]]
  set worst 0
  set enabled 0
  set inverted 0
  while {[llength $pending] > 0} {
    set pending [lassign $pending entry]
    lassign $entry net parity
    set loads 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      incr loads
      if {[[$iterm getMTerm] getName] eq "SCE"} {
        if {$parity} {
          incr inverted
        } else {
          incr enabled
        }
      }
      lassign [repeater_output [$iterm getInst]] output inverting
      if {$output ne "NULL" && [$output getNet] ne "NULL"} {
        lappend pending [list [$output getNet] [expr {$parity ^ $inverting}]]
      }
    }
    set worst [expr {max($worst, $loads)}]
  }
  set flops 0
  foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] ne "NULL"} {
      incr flops
    }
  }
  check [expr {$worst <= 8 && $enabled >= $flops && $inverted == 0}] \
    "scan_en tree: largest fanout $worst, reaches $enabled enables of $flops scan flops, $inverted inverted"

  # flip-flops without scan are spares. A used one has no scan path, since a metal-only change
  # cannot stitch it into a chain without new cells
  set unscanned {}
  set problems {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match sg13g2_df* [[$inst getMaster] getName]]} {
      continue
    }
    if {[dict exists $used $name]} {
      lappend unscanned $name
    } elseif {![regexp {^spare_[0-9]+_} $name]} {
      lappend problems $name
    }
  }
  check [expr {[llength $problems] == 0}] \
    "flip-flops without scan: [llength $unscanned] used by the metal-only change ([join $unscanned { }]), no other but unused spares ([lrange $problems 0 3])"

  # chains: from each scan_in through SCD pins (and the lockup latch) to its scan_out
  set stage_one {^(.*[./])stage1(\[[0-9]+\])?(\$.*)?$}
  set lengths {}
  set problems {}
  for {set i 0} {$i < 8} {incr i} {
    set net [[$block findBTerm "scan_in\[$i\]"] getNet]
    set length 0
    set latches 0
    set last ""
    while {1} {
      # next element: through buffers and inverter pairs to an SCD pin, a latch D pin or the
      # scan_out port
      set found {}
      set search [list [list $net 0]]
      while {[llength $search] > 0} {
        set search [lassign $search entry]
        lassign $entry current parity
        foreach bterm [$current getBTerms] {
          if {[$bterm getName] eq "scan_out\[$i\]"} {
            lappend found [list port $parity]
          }
        }
        foreach iterm [$current getITerms] {
          if {![$iterm isInputSignal]} {
            continue
          }
          set inst [$iterm getInst]
          set pin [[$iterm getMTerm] getName]
          if {$pin eq "SCD" || ($pin eq "D" && [$inst findITerm GATE_N] ne "NULL")} {
            lappend found [list $inst $parity]
          } else {
            lassign [repeater_output $inst] output inverting
            if {$output ne "NULL"} {
              lappend search [list [$output getNet] [expr {$parity ^ $inverting}]]
            }
          }
        }
      }
      set after [expr {$last eq {} ? {scan_in} : [$last getName]}]
      if {[llength $found] != 1} {
        lappend problems "chain $i after $after leads to [llength $found] places"
        break
      }
      lassign [lindex $found 0] found parity
      if {$parity} {
        lappend problems "chain $i after $after arrives inverted"
        break
      }
      if {$found eq "port"} {
        break
      }
      set inst [lindex $found 0]
      if {[$inst findITerm GATE_N] ne "NULL"} {
        incr latches
        if {[regexp $stage_one [string map {\\ {}} [$last getName]]]} {
          lappend problems "chain $i segment ends on a first stage"
        }
      } else {
        incr length
        set last $inst
      }
      set net [[$inst findITerm Q] getNet]
      if {$length > 100000} {
        break
      }
    }
    if {$last ne "" && [regexp $stage_one [string map {\\ {}} [$last getName]]]} {
      lappend problems "chain $i ends on a first stage"
    }
    if {$latches != ($i == 0)} {
      lappend problems "chain $i has $latches lockup latches"
    }
    lappend lengths $length
  }
  check [expr {[llength $problems] == 0}] "eight chains from scan_in to scan_out ([lrange $problems 0 3])"
  set shortest [tcl::mathfunc::min {*}$lengths]
  set longest [tcl::mathfunc::max {*}$lengths]
  check [expr {$shortest > 0 && $longest <= 1.1 * $shortest && [expr [join $lengths +]] == $flops}] \
    "chain lengths $lengths within 10% and holding all $flops scan flops"

  # spare cells, where the layout has them: at least 300 unused, every input on a tie cell, every
  # output open, and groups in each eighth of the core's height. The used spares are exempt, and
  # each must be connected
  set spares 0
  set kinds [dict create]
  set problems {}
  set core [$block getCoreArea]
  set bands [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![regexp {^spare_[0-9]+_(.*)$} $name -> kind] || [string match tie* $kind]} {
      continue
    }
    set listed [dict exists $used $name]
    if {!$listed} {
      incr spares
      dict incr kinds $kind
      dict incr bands [expr {min(7, 8 * ([lindex [$inst getLocation] 1] - [$core yMin]) / [$core dy])}]
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [[$iterm getMTerm] getSigType] in {POWER GROUND}} {
        continue
      }
      if {[$iterm isInputSignal]} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || [[[$driver getInst] getMaster] getName] ne "sg13g2_tielo"} {
          if {$listed} {
            dict set used $name 1
          } else {
            lappend problems "$name/[[$iterm getMTerm] getName] not tied"
          }
        }
      } elseif {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0} {
        if {$listed} {
          dict set used $name 1
        } else {
          lappend problems "$name/[[$iterm getMTerm] getName] drives a load"
        }
      }
    }
  }
  dict for {name connected} $used {
    if {!$connected} {
      lappend problems "$name listed as used but open"
    }
  }
  if {[info exists ::env(SPARE_CELLS)] && $::env(SPARE_CELLS)} {
    set used_text [expr {[dict size $used] ? ", [dict size $used] used by the metal-only change ([join [dict keys $used] { }])" : ""}]
    check [expr {$spares >= 300 && [llength $problems] == 0 && [dict size $bands] == 8}] \
      "spare cells: $spares unused ([join [lsort [dict keys $kinds]] {, }]: [join [lmap kind [lsort [dict keys $kinds]] {dict get $kinds $kind}] {, }]) in [dict size $bands] of 8 bands, tied and open$used_text ([lrange $problems 0 3])"
  } else {
    check [expr {$spares == 0}] "no spare cells ($spares)"
  }
}

puts [expr {$failures ? "floorplan check: FAIL ($failures)" : "floorplan check: PASS"}]
exit [expr {$failures ? 1 : 0}]
