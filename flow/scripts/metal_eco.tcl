# metal-only change of release 1.4 on a copy of the routed vpe_lp database: spare cells are
# reconnected to the nets below, their tie connections are cut, and the wires of every net whose
# pins changed are removed for the router. No cell is added, removed, moved or resized
read_db $::env(ECO_START_DB)
set block [ord::get_db_block]

# spare pins and the nets they join, one a line; a net that does not exist yet is created
set connections {}
set fh [open $::env(ECO_CONNECTIONS)]
while {[gets $fh line] >= 0} {
  if {[string index [string trim $line] 0] ne "#" && [string trim $line] ne ""} {
    lappend connections {*}$line
  }
}
close $fh

# reconnect
set changed [dict create]
set spares [dict create]
foreach {name pin net_name} $connections {
  set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
  if {$inst eq "NULL"} {
    error "no instance $name"
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "no pin $name/$pin"
  }
  set inst_held [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    if {[string match spare_* $name] && [[[$old getFirstOutput] getInst] getMaster] ne [[ord::get_db] findMaster sg13g2_tielo]} {
      error "$name/$pin is on [$old getName], not on a tie cell"
    }
    dict set changed [$old getName] 1
    # the spares and their tie nets are dont_touch, which stays on once the pin has moved
    set held [$old isDoNotTouch]
    $old setDoNotTouch 0
    $iterm disconnect
    $old setDoNotTouch $held
  }
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $net_name]
    $net setSigType SIGNAL
  }
  $iterm connect $net
  $inst setDoNotTouch $inst_held
  dict set changed $net_name 1
  if {[string match spare_* $name]} {
    dict set spares $name 1
  }
}

# wires over a used spare pin shut it in, since the spares were routed over as open cells: nets with
# Metal1 or Metal2 wire or a Via1 or Via2 within 0.4 um of such a pin are routed anew as well
set margin [expr {int(0.4 * [$block getDbUnitsPerMicron])}]
set pins {}
foreach {name pin net_name} $connections {
  if {[string match spare_* $name]} {
    set box [[[$block findInst [string map {[ \\[ ] \\]} $name]] findITerm $pin] getBBox]
    lappend pins [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
      [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
  }
}
set near_layers {Metal1 Metal2 Via1 Via2}
set shape [odb::dbShape]
set shapes [odb::dbWireShapeItr]
set cleared {}
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL" || [dict exists $changed [$net getName]]} {
    continue
  }
  $shapes begin $wire
  set hit 0
  while {!$hit && [$shapes next $shape]} {
    if {[$shape isVia]} {
      set layer [[[$shape getTechVia] getBottomLayer] getName]
      if {$layer eq "Metal1"} { set layer Via1 } elseif {$layer eq "Metal2"} { set layer Via2 } else { continue }
    } else {
      set layer [[$shape getTechLayer] getName]
    }
    if {$layer ni $near_layers} {
      continue
    }
    foreach box $pins {
      lassign $box x1 y1 x2 y2
      if {[$shape xMin] < $x2 && [$shape xMax] > $x1 && [$shape yMin] < $y2 && [$shape yMax] > $y1} {
        set hit 1
        break
      }
    }
  }
  if {$hit} {
    dict set changed [$net getName] 1
    lappend cleared [$net getName]
  }
}
puts "metal ECO: [llength $cleared] nets over used spare pins routed anew: $cleared"

# every net on a changed pin is routed anew; a tie net left with its tie cell alone keeps no wire
set rerouted {}
set unwired {}
foreach net_name [lsort [dict keys $changed]] {
  set net [$block findNet $net_name]
  set wired [expr {[$net getWire] ne "NULL"}]
  if {$wired} {
    odb::dbWire_destroy [$net getWire]
  }
  if {[llength [$net getITerms]] > 1} {
    lappend rerouted $net_name
  } elseif {$wired} {
    lappend unwired $net_name
  }
}
puts "metal ECO: [llength $unwired] nets lose their wire with their last load: $unwired"

# fanout of the changed nets within the library's limit of 8
foreach net_name $rerouted {
  set loads [expr {[llength [[$block findNet $net_name] getITerms]] - 1}]
  if {$loads > 8} {
    error "$net_name has $loads loads"
  }
}

set out [open $::env(ECO_RESULTS)/used_spares.txt w]
puts $out [join [lsort [dict keys $spares]] \n]
close $out
set out [open $::env(ECO_RESULTS)/changed_nets.txt w]
puts $out [join $rerouted \n]
close $out
puts "metal ECO: [dict size $spares] spare cells used, [llength $rerouted] nets to route"

# dont_touch marks, which the DEF that the router reads and writes does not carry
set out [open $::env(ECO_RESULTS)/dont_touch.txt w]
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch]} {
    puts $out "inst [$inst getName]"
  }
}
foreach net [$block getNets] {
  if {[$net isDoNotTouch]} {
    puts $out "net [$net getName]"
  }
}
close $out

write_db $::env(ECO_RESULTS)/eco_patched.odb
write_def $::env(ECO_RESULTS)/eco_patched.def
