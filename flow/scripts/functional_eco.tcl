read_db $::env(ECO_START_DB)
set block [ord::get_db_block]
set db [ord::get_db]

# escaped layout name of a netlist name
proc layout_name {name} {
  string map {[ \\[ ] \\]} $name
}

proc find_inst {name} {
  set inst [$::block findInst [layout_name $name]]
  if {$inst eq "NULL"} { set inst [$::block findInst $name] }
  return $inst
}

# cells as routed, for the report of what moved
set start_cells [dict create]
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# the patch
set patch {}
set fh [open $::env(ECO_PATCH)]
while {[gets $fh line] >= 0} {
  if {[string index $line 0] ne "#" && [string trim $line] ne ""} { lappend patch $line }
}
close $fh

# an old net of the synthesized netlist in the layout: by name, else by its driver, whose
# output net repair may have renamed
proc old_net {reference} {
  lassign $reference - name driver pin
  if {$driver eq "port"} {
    set bterm [$::block findBTerm $pin]
    if {$bterm ne "NULL" && [$bterm getNet] ne "NULL"} { return [$bterm getNet] }
  } else {
    set inst [find_inst $driver]
    if {$inst ne "NULL"} {
      set iterm [$inst findITerm $pin]
      if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} { return [$iterm getNet] }
    }
  }
  set net [$::block findNet [layout_name $name]]
  if {$net ne "NULL"} { return $net }
  error "functional eco: no net for $reference"
}

set new_nets [dict create]
proc net_of {reference} {
  if {[lindex $reference 0] eq "old"} { return [old_net $reference] }
  set name [lindex $reference 1]
  if {![dict exists $::new_nets $name]} {
    set layout [expr {[string index $name 0] eq "_" ? "eco$name" : [layout_name $name]}]
    dict set ::new_nets $name [odb::dbNet_create $::block $layout]
  }
  dict get $::new_nets $name
}

# nets whose wires change
set touched [dict create]
proc touch {net} {
  if {$net ne "NULL" && ![$net isSpecial]} { dict set ::touched [$net getName] 1 }
}

# the scan twin of the new registers
proc scan_twin {master} {
  set twin [$::db findMaster [regsub {^sg13g2_} $master sg13g2_s]]
  if {$twin eq "NULL"} { error "functional eco: no scan twin of $master" }
  return $twin
}

# new cells, unplaced for now
global_route -start_incremental
set added {}
set registers {}
foreach line $patch {
  set kind [lindex $line 0]
  if {$kind ni {cell register}} continue
  lassign $line - name master connections
  if {$kind eq "register"} {
    set inst [odb::dbInst_create $block [scan_twin $master] [layout_name $name]]
    lappend registers $inst
  } else {
    set inst [odb::dbInst_create $block [$db findMaster $master] "eco$name"]
  }
  foreach {pin reference} $connections {
    set net [net_of $reference]
    [$inst findITerm $pin] connect $net
    touch $net
  }
  lappend added $inst
}

# changed register pins, rewired gate pins and outputs; what drove them before is swept if nothing
# else reads it
set orphans {}
foreach line $patch {
  switch [lindex $line 0] {
    pin - rewire {
      lassign $line - name pin reference
      set inst [find_inst $name]
      if {$inst eq "NULL"} { error "functional eco: no cell $name in the layout" }
      set iterm [$inst findITerm $pin]
      set old [$iterm getNet]
      $iterm disconnect
      set net [net_of $reference]
      $iterm connect $net
      touch $old
      touch $net
      if {$old ne "NULL"} { lappend orphans [$old getName] }
    }
    port {
      error "functional eco: a changed output port is not handled"
    }
    removed {
      error "functional eco: a removed register is not handled"
    }
  }
}

set removed 0
set swept {}
while {[llength $orphans]} {
  set orphans [lassign $orphans name]
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net isSpecial] || [llength [$net getBTerms]]} continue
  set readers 0
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { lappend drivers [$iterm getInst] } else { incr readers }
  }
  if {$readers} continue
  foreach driver $drivers {
    set master [$driver getMaster]
    if {[$master isBlock] || [$driver findITerm CLK] ne "NULL" || [$driver findITerm GATE] ne "NULL"} continue
    set inputs {}
    set dead 1
    foreach iterm [$driver getITerms] {
      set other [$iterm getNet]
      if {$other eq "NULL" || [$other isSpecial]} continue
      if {[$iterm isOutputSignal]} {
        if {$other ne $net} { set dead 0 }
      } else {
        lappend inputs $other
      }
    }
    if {!$dead} continue
    lappend swept [$driver getName]
    odb::dbInst_destroy $driver
    incr removed
    foreach input $inputs {
      touch $input
      lappend orphans [$input getName]
    }
  }
  if {[llength [$net getITerms]] == 0} {
    dict unset touched [$net getName]
    odb::dbNet_destroy $net
  }
}
utl::info FLW 970 "functional eco: [llength $added] cells added, $removed cells swept"

# placement: each new cell starts at the mean of the placed cells that it connects to, which
# reaches cells connected only to new ones after a few rounds
proc center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
set unplaced $added
for {set round 0} {$round < 20 && [llength $unplaced]} {incr round} {
  set still {}
  set now {}
  foreach inst $unplaced {
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} continue
      foreach other [$net getITerms] {
        set cell [$other getInst]
        if {$cell eq $inst || [$cell getPlacementStatus] eq "NONE" || [[$cell getMaster] isBlock]} continue
        lassign [center $cell] x y
        lappend xs $x
        lappend ys $y
      }
    }
    if {[llength $xs]} {
      lappend now [list $inst [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
        [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]]
    } else {
      lappend still $inst
    }
  }
  foreach entry $now {
    lassign $entry inst x y
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
  }
  set unplaced $still
}
if {[llength $unplaced]} { error "functional eco: [llength $unplaced] cells with no placed neighbour" }

# legal sites for the new cells only; every start cell stays where it is
source $::env(FLOW_SCRIPTS)/padding.tcl
remove_fillers
foreach inst [$block getInsts] {
  if {[dict exists $start_cells [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock]} {
    $inst setPlacementStatus PLACED
  }
}

# a register's clock: the nearest leaf net of the same clock, without a gate, with room under
# the fanout limit
proc clock_root {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    if {[llength [$net getBTerms]]} { return [[lindex [$net getBTerms] 0] getName] }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return "" }
    set inputs {}
    foreach iterm [[$driver getInst] getITerms] {
      if {[$iterm isInputSignal]} { lappend inputs $iterm }
    }
    if {[llength $inputs] != 1} { return "" }
    set net [[lindex $inputs 0] getNet]
  }
  return ""
}
set max_fanout 8
foreach register $registers {
  set name [$register getName]
  set wanted [$register findITerm CLK]
  set root [clock_root [$wanted getNet]]
  $wanted disconnect
  lassign [center $register] rx ry
  set best ""
  set best_distance 0
  foreach inst [$block getInsts] {
    if {$inst eq $register} continue
    set clock [$inst findITerm CLK]
    if {$clock eq "NULL" || [$inst findITerm SCD] eq "NULL" || [$clock getNet] eq "NULL"} continue
    set net [$clock getNet]
    if {[llength [$net getITerms]] > $max_fanout} continue
    lassign [center $inst] x y
    set distance [expr {abs($x - $rx) + abs($y - $ry)}]
    if {$best ne "" && $distance >= $best_distance} continue
    if {[clock_root $net] ne $root} continue
    set best $net
    set best_distance $distance
  }
  if {$best eq ""} { error "functional eco: no clock net with room for $name" }
  $wanted connect $best
  touch $best
  utl::info FLW 971 "functional eco: $name clocked by [$best getName], [expr {$best_distance / 1000.0}] um away"
}

# scan: each new register joins the shortest chain, between the two neighbouring core flops
# that it lengthens the chain's wire least
set chains [dict create]
set fh [open $::env(ECO_CHAINS)]
while {[gets $fh line] >= 0} {
  lassign [split $line "\t"] chain position name
  dict lappend chains $chain $name
}
close $fh

# the scan enable net of the nearest flop with room under the fanout limit
proc nearest_with_room {register pin} {
  set best ""
  set best_distance 0
  foreach inst [$::block getInsts] {
    if {$inst eq $register} continue
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
    if {[llength [[$iterm getNet] getITerms]] > $::max_fanout} continue
    set gap [distance $inst $register]
    if {$best eq "" || $gap < $best_distance} {
      set best [$iterm getNet]
      set best_distance $gap
    }
  }
  if {$best eq ""} { error "functional eco: no $pin net with room for [$register getName]" }
  touch $best
  return $best
}
proc distance {a b} {
  lassign [center $a] ax ay
  lassign [center $b] bx by
  expr {abs($ax - $bx) + abs($ay - $by)}
}
foreach register $registers {
  set shortest [lindex [lsort -integer [lmap {chain names} $chains { llength $names }]] 0]
  set best ""
  dict for {chain names} $chains {
    if {[llength $names] != $shortest} continue
    for {set i 0} {$i + 1 < [llength $names]} {incr i} {
      set before [find_inst [lindex $names $i]]
      set after [find_inst [lindex $names $i+1]]
      set link [[$after findITerm SCD] getNet]
      if {$link ne [[$before findITerm Q] getNet]} continue
      if {[clock_root [[$before findITerm CLK] getNet]] ne "clk_core"} continue
      if {[clock_root [[$after findITerm CLK] getNet]] ne "clk_core"} continue
      set cost [expr {[distance $before $register] + [distance $register $after] - [distance $before $after]}]
      if {$best eq "" || $cost < [lindex $best 0]} {
        set best [list $cost $chain $i $before $after $link]
      }
    }
  }
  if {$best eq ""} { error "functional eco: no link for [$register getName]" }
  lassign $best cost chain i before after link
  [$register findITerm SCD] connect $link
  [$register findITerm SCE] connect [nearest_with_room $register SCE]
  [$after findITerm SCD] disconnect
  [$after findITerm SCD] connect [[$register findITerm Q] getNet]
  touch $link
  touch [[$register findITerm Q] getNet]
  set names [dict get $chains $chain]
  dict set chains $chain [linsert $names [expr {$i + 1}] [string map {\\ {}} [$register getName]]]
  utl::info FLW 972 "functional eco: [$register getName] joins chain $chain after [$before getName]"
}
set fh [open $::env(ECO_CHAINS_OUT) w]
dict for {chain names} $chains {
  set position 0
  foreach name $names {
    puts $fh "$chain\t$position\t$name"
    incr position
  }
}
close $fh

# electrical repair of the changed nets: only new buffers and new cells may change, since every
# start cell is held
define_corners slow fast
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIB_FILES) {
  read_liberty -corner fast $lib
}
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement
foreach inst [$block getInsts] {
  if {[dict exists $start_cells [$inst getName]]} {
    $inst setDoNotTouch 1
    if {[$inst getPlacementStatus] eq "PLACED"} { $inst setPlacementStatus LOCKED }
  }
}
repair_design

# setup of the new logic: only new cells are sized, and buffers go onto its nets and the old nets
# that it loads; the margin covers the gap between the placement's wire estimate and extraction
estimate_parasitics -placement
repair_timing -setup -setup_margin 0.2 -skip_last_gasp -skip_cell_moves
foreach inst [$block getInsts] {
  if {![dict exists $start_cells [$inst getName]]} {
    foreach iterm [$inst getITerms] { touch [$iterm getNet] }
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock]} {
    $inst setPlacementStatus PLACED
  }
}
foreach inst [$block getInsts] {
  if {[dict exists $start_cells [$inst getName]]} { $inst setDoNotTouch 0 }
}

# what moved: no start cell may
set moved 0
set resized 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start_cells $name]} continue
  lassign [dict get $start_cells $name] master location orient
  if {$master ne [[$inst getMaster] getName]} { incr resized }
  if {$location ne [$inst getLocation] || $orient ne [$inst getOrient]} {
    incr moved
    utl::warn FLW 975 "functional eco: $name moved from $location $orient to [$inst getLocation] [$inst getOrient]"
  }
}
set new_count 0
foreach inst [$block getInsts] {
  if {![dict exists $start_cells [$inst getName]]} { incr new_count }
}
utl::info FLW 973 "functional eco: $new_count cells new, $resized start cells resized, $moved moved"
if {$moved} { error "functional eco: $moved start cells moved" }

# routing of the changed nets only
source $::env(FLOW_SCRIPTS)/clock_route.tcl
set rerouted 0
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net isSpecial]} continue
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  incr rerouted
}
utl::info FLW 974 "functional eco: $rerouted nets to route"
global_route -end_incremental
detailed_route -output_drc $::env(ECO_REPORTS)/functional_eco_drc.rpt -verbose 1
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# the swept cells, which the sign-off's frozen check must be told of
set fh [open $::env(ECO_RESULTS)/swept_cells.txt w]
puts $fh [join [lsort -dictionary $swept] "\n"]
close $fh

write_db $::env(ECO_RESULTS)/6_1_fill.odb
write_sdc $::env(ECO_RESULTS)/6_1_fill.sdc
