set block [ord::get_db_block]
set chain_count 8

proc inst_center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# orders units (lists of flops that stay together) in a serpentine over
# horizontal bands, so that neighbours in a chain are neighbours on the die
proc serpentine {units band_height} {
  set keyed {}
  foreach unit $units {
    lassign [inst_center [lindex $unit 0]] x y
    set band [expr {$y / $band_height}]
    set key [expr {$band % 2 ? -$x : $x}]
    lappend keyed [list $band $key $unit]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $item 2]
  }
  return $ordered
}

# a flop is ungated when its clock comes from a port through buffers only
proc is_ungated {flop} {
  set net [[$flop findITerm CLK] getNet]
  for {set depth 0} {$depth < 16} {incr depth} {
    if {[llength [$net getBTerms]] > 0} {
      return 1
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return 0
    }
    set inputs {}
    foreach iterm [[$driver getInst] getITerms] {
      if {[$iterm isInputSignal]} {
        lappend inputs $iterm
      }
    }
    if {[llength $inputs] != 1} {
      return 0
    }
    set net [[lindex $inputs 0] getNet]
  }
  return 0
}

proc output_net {block flop} {
  set q [$flop findITerm Q]
  set net [$q getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$flop getName]_scan_q"]
    $q connect $net
  }
  return $net
}

# index of the ordinary ungated flop nearest to a point in a unit list, or -1
proc nearest_ordinary {units target} {
  lassign $target tx ty
  set best -1
  set best_distance 0
  for {set i 0} {$i < [llength $units]} {incr i} {
    set unit [lindex $units $i]
    if {[llength $unit] != 1 || ![is_ungated [lindex $unit 0]]} {
      continue
    }
    lassign [inst_center [lindex $unit 0]] x y
    set distance [expr {abs($x - $tx) + abs($y - $ty)}]
    if {$best < 0 || $distance < $best_distance} {
      set best $i
      set best_distance $distance
    }
  }
  return $best
}

# scan flops by domain
set fabric_flops {}
foreach cell [all_registers -clock [get_clocks clk_fabric] -edge_triggered -cells] {
  dict set fabric_flops [sta::sta_to_db_inst $cell] 1
}
set flops {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] ne "NULL"} {
    lappend flops $inst
  }
}

# synchroniser stages travel as one unit, first stage ahead
set stage_pattern {^(.*[./])stage([12])(\[[0-9]+\])?(\$.*)?$}
set second_stages [dict create]
foreach flop $flops {
  set name [string map {\\ {}} [$flop getName]]
  if {[regexp $stage_pattern $name -> prefix stage bit] && $stage == 2} {
    dict set second_stages "$prefix|$bit" $flop
  }
}
set fabric_units {}
set core_units {}
foreach flop $flops {
  set name [string map {\\ {}} [$flop getName]]
  if {[regexp $stage_pattern $name -> prefix stage bit]} {
    if {$stage == 2} {
      continue
    }
    set unit [list $flop [dict get $second_stages "$prefix|$bit"]]
  } else {
    set unit [list $flop]
  }
  if {[dict exists $fabric_flops $flop]} {
    lappend fabric_units $unit
  } else {
    lappend core_units $unit
  }
}

set total [llength $flops]
set fabric_total [expr {[llength [concat {*}$fabric_units]]}]
set target [expr {double($total) / $chain_count}]
if {$fabric_total > $target} {
  error "scan stitch: $fabric_total fabric flip-flops exceed one chain of $target"
}

# band height about twice the mean spacing of the flops
set core [$block getCoreArea]
set area [expr {double([$core dx]) * [$core dy]}]
set band_height [expr {int(2 * sqrt($area / $total))}]
set fabric_units [serpentine $fabric_units $band_height]
set core_units [serpentine $core_units $band_height]

# cut the core sequence, chain 0 keeps room for the fabric segment
set chains {}
set position 0
for {set i 0} {$i < $chain_count} {incr i} {
  set limit [expr {round(($i + 1) * $target)}]
  set units {}
  if {$i == 0} {
    set position $fabric_total
  }
  while {$position < $limit && [llength $core_units] > 0} {
    set core_units [lassign $core_units unit]
    lappend units $unit
    incr position [llength $unit]
  }
  lappend chains $units
}
if {[llength $core_units] > 0} {
  lset chains end [concat [lindex $chains end] $core_units]
}

# each chain ends near its scan_out pin on an ordinary ungated flop, which
# comes from the next chain where all of its own flops are behind clock gates.
# Where the layout's settings ask for it, the flop is the nearest of every chain
# that still has one to give, so that the chains of the far bands end at the pins
set any_chain [expr {[info exists ::env(SCAN_END_ANY_CHAIN)] && $::env(SCAN_END_ANY_CHAIN) eq "1"}]
for {set i 0} {$i < $chain_count} {incr i} {
  set box [[$block findBTerm "scan_out\[$i\]"] getBBox]
  set target [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  set best_donor -1
  set best_index -1
  set best_distance 0
  for {set step 0} {$step < $chain_count} {incr step} {
    set donor [expr {($i + $step) % $chain_count}]
    set units [lindex $chains $donor]
    set usable [expr {$donor < $i ? [llength $units] - 1 : [llength $units]}]
    set index [nearest_ordinary [lrange $units 0 $usable-1] $target]
    if {$index < 0} {
      continue
    }
    lassign [inst_center [lindex $units $index 0]] x y
    set distance [expr {abs($x - [lindex $target 0]) + abs($y - [lindex $target 1])}]
    if {$best_index < 0 || $distance < $best_distance} {
      set best_donor $donor
      set best_index $index
      set best_distance $distance
    }
    if {!$any_chain} {
      break
    }
  }
  set donor $best_donor
  set index $best_index
  if {$index >= 0} {
    set units [lindex $chains $donor]
  }
  if {$index < 0} {
    error "scan stitch: no ordinary ungated flip-flop to end chain $i on"
  }
  set unit [lindex $units $index]
  lset chains $donor [lreplace $units $index $index]
  lset chains $i [concat [lindex $chains $i] [list $unit]]
}

# the fabric segment ends next to the first core flop of chain 0
set first_core [lindex $chains 0 0 0]
set index [nearest_ordinary $fabric_units [inst_center $first_core]]
if {$index < 0} {
  error "scan stitch: no ordinary ungated fabric flip-flop to end the fabric segment on"
}
set fabric_units [concat [lreplace $fabric_units $index $index] [list [lindex $fabric_units $index]]]
set fabric_last [lindex $fabric_units end 0]

# lockup latch, open while clk_fabric is low, between the domains
foreach cell [get_lib_cells */*] {
  foreach pin [get_lib_pins -of_objects $cell] {
    if {[get_property $pin function] eq "1"} {
      set tie_cell [get_name $cell]
      set tie_port [get_name $pin]
    }
  }
}
set latch [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_dllrq_1] scan_lockup]
set tie [odb::dbInst_create $block [[ord::get_db] findMaster $tie_cell] scan_lockup_tie]
set high [odb::dbNet_create $block scan_lockup_high]
[$tie findITerm $tie_port] connect $high
[$latch findITerm RESET_B] connect $high
[$latch findITerm GATE_N] connect [[$fabric_last findITerm CLK] getNet]
[$latch findITerm D] connect [output_net $block $fabric_last]
set latch_q [odb::dbNet_create $block scan_lockup_q]
[$latch findITerm Q] connect $latch_q
lassign [inst_center $fabric_last] x0 y0
lassign [inst_center $first_core] x1 y1
foreach cell [list $latch $tie] {
  $cell setLocation [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]
  $cell setPlacementStatus PLACED
}

# stitch
# port buffers are kept with set_dont_touch, since timing repair removes buffers put in by hand
set port_buffer [[ord::get_db] findMaster sg13g2_buf_2]

# a port buffer's place: the pin, moved into the core
proc port_site {bterm} {
  set box [$bterm getBBox]
  set core [[ord::get_db_block] getCoreArea]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  list [expr {min(max($x, [$core xMin]), [$core xMax])}] [expr {min(max($y, [$core yMin]), [$core yMax])}]
}

set chain_file [expr {[info exists ::env(RESULTS_DIR)] ? "$::env(RESULTS_DIR)/scan_chains.txt" : "scan_chains.txt"}]
set listing [open $chain_file w]
set lengths {}
for {set i 0} {$i < $chain_count} {incr i} {
  set sequence [concat {*}[lindex $chains $i]]
  if {$i == 0} {
    set sequence [concat [concat {*}$fabric_units] $sequence]
  }
  set previous [[$block findBTerm "scan_in\[$i\]"] getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "scan_in\[$i\]"]
    [$block findBTerm "scan_in\[$i\]"] connect $previous
  }
  set index 0
  foreach flop $sequence {
    [$flop findITerm SCD] connect $previous
    set previous [output_net $block $flop]
    if {$flop eq $fabric_last} {
      set previous $latch_q
    }
    puts $listing "$i\t$index\t[string map {\\ {}} [$flop getName]]"
    incr index
  }
  lappend lengths $index

  # scan_out is tied low in the RTL: the tie and the buffers after it are taken off the port,
  # which a buffer of its own then drives from the last flop
  set port [$block findBTerm "scan_out\[$i\]"]
  set net [$port getNet]
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      error "scan stitch: scan_out\[$i\] has no driver"
    }
    set cell [$driver getInst]
    set inputs {}
    foreach iterm [$cell getITerms] {
      if {[$iterm isInputSignal]} {
        lappend inputs $iterm
      }
    }
    if {[llength $inputs] == 0} {
      break
    }
    if {[llength $inputs] != 1} {
      error "scan stitch: scan_out\[$i\] is driven by logic, not by a tie"
    }
    set upstream [[lindex $inputs 0] getNet]
    odb::dbInst_destroy $cell
    if {$net ne [$port getNet]} {
      odb::dbNet_destroy $net
    }
    set net $upstream
  }
  if {$net eq [$port getNet]} {
    $port disconnect
    $port connect [odb::dbNet_create $block "scan_out_$i"]
  }
  if {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
    odb::dbInst_destroy $cell
    odb::dbNet_destroy $net
  }
  set buffer [odb::dbInst_create $block $port_buffer "scan_out_${i}_buffer"]
  [$buffer findITerm A] connect $previous
  [$buffer findITerm X] connect [$port getNet]
  $buffer setLocation {*}[port_site $port]
  $buffer setPlacementStatus PLACED
  set_dont_touch [get_cells [$buffer getName]]
}
close $listing

# input buffers on the scan ports, which the flow's port buffering passed over because
# scan_in was unread and scan_en and scan_mode are held by case analysis
set scan_inputs {scan_en scan_mode}
for {set i 0} {$i < $chain_count} {incr i} {
  lappend scan_inputs "scan_in\[$i\]"
}
set dbu [$block getDbUnitsPerMicron]
foreach name $scan_inputs {
  set port [$block findBTerm $name]
  set location [lmap value [port_site $port] {expr {double($value) / $dbu}}]
  set buffer [insert_buffer -buffer_cell [$port_buffer getName] -net [get_nets [[$port getNet] getName]] \
    -location $location -buffer_name "[string map {[ _ ] {}} $name]_buffer" \
    -net_name "[string map {[ _ ] {}} $name]_buffered"]
  set_dont_touch $buffer
}

# supplies of the lockup latch, its tie cell and the port buffers
global_connect

set shortest [tcl::mathfunc::min {*}$lengths]
set longest [tcl::mathfunc::max {*}$lengths]
puts "scan stitch: $total flip-flops, $fabric_total on clk_fabric, chains $lengths"
if {$longest > 1.1 * $shortest} {
  error "scan stitch: chains differ by more than 10%"
}
