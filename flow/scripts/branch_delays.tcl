# expected delay of the clock tree below a clock gate, by region of the die, measured on a routed
# layout at the slow corner: the branches below the gates that the layout has, from the gate's clock
# pin to its registers, less their leaf stage, plus the mean leaf stage of the region, from a leaf
# buffer's input to the register clock pins that it drives
foreach lib $::env(BRANCH_LIBS) {
  read_liberty $lib
}
read_db $::env(BRANCH_DB)
read_spef $::env(BRANCH_SPEF)
read_sdc $::env(BRANCH_SDC)
set_propagated_clock [all_clocks]

set columns 4
set rows 3
set block [ord::get_db_block]
set die [$block getDieArea]
set die_width [expr {[$die xMax] - [$die xMin]}]
set die_height [expr {[$die yMax] - [$die yMin]}]

proc arrival {iterm} {
  get_property [get_pins [get_full_name $iterm]] arrival_max_rise
}

# the tree inverts at some levels, so a stage starts at whichever edge of its input comes last
# before the rising edge that it gives the sink
proc start_before {iterm time} {
  set pin [get_pins [get_full_name $iterm]]
  set start -1e9
  foreach edge {arrival_max_rise arrival_max_fall} {
    set t [get_property $pin $edge]
    if {$t <= $time && $t > $start} {
      set start $t
    }
  }
  return $start
}

proc clock_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getSigType] eq "CLOCK"} {
      lappend sinks $iterm
    }
  }
  return $sinks
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc input_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      return $iterm
    }
  }
  return NULL
}

# leaf stage by region
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match clkbuf_leaf_* [$inst getName]]} {
    continue
  }
  set in [input_iterm $inst]
  set net [output_net $inst]
  if {$in eq "NULL" || $net eq "NULL"} {
    continue
  }
  foreach sink [clock_sinks $net] {
    set cell [$sink getInst]
    if {![[$cell getMaster] isSequential]} {
      continue
    }
    set start [start_before $in [arrival $sink]]
    set location [$cell getLocation]
    set column [expr {min($columns - 1, int(([lindex $location 0] - [$die xMin]) * $columns / $die_width))}]
    set row [expr {min($rows - 1, int(([lindex $location 1] - [$die yMin]) * $rows / $die_height))}]
    dict lappend leaf "$column,$row" [expr {[arrival $sink] - $start}]
  }
}

# whole branch below the gates that the layout already has, from the gate's clock pin to its
# registers, and the leaf stage of those registers
set branch_delays {}
set branch_leaf {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} {
    continue
  }
  set gate_arrival [arrival [$inst findITerm CLK]]
  set gate_delays {}
  set gate_leaf {}
  set pending [list [output_net $inst]]
  while {[llength $pending] > 0} {
    set pending [lassign $pending net]
    foreach sink [$net getITerms] {
      if {![$sink isInputSignal]} {
        continue
      }
      set cell [$sink getInst]
      if {[[$cell getMaster] isSequential]} {
        if {[[$sink getMTerm] getSigType] ne "CLOCK"} {
          continue
        }
        lappend gate_delays [expr {[arrival $sink] - $gate_arrival}]
        set driver [[$net getFirstOutput] getInst]
        lappend gate_leaf [expr {[arrival $sink] - [start_before [input_iterm $driver] [arrival $sink]]}]
      } else {
        set next [output_net $cell]
        if {$next ne "NULL"} {
          lappend pending $next
        }
      }
    }
  }
  # groups of up to 64 registers, as the power patches gate; a wider branch is deeper
  if {[llength $gate_delays] <= 64} {
    lappend branch_delays {*}$gate_delays
    lappend branch_leaf {*}$gate_leaf
  }
}
if {[llength $branch_delays] == 0} {
  utl::error FLW 992 "no register below a clock gate in [file tail $::env(BRANCH_DB)] to measure the branch on"
}
proc mean {values} {
  expr {[tcl::mathop::+ {*}$values] / [llength $values]}
}
set gate_stage [expr {[mean $branch_delays] - [mean $branch_leaf]}]

set out [open $::env(BRANCH_OUT) w]
puts $out "# $::env(BRANCH_HEADER)"
puts $out "# branch below the gates of up to 64 registers [format %.3f [mean $branch_delays]] ns over [llength $branch_delays] registers, of which leaf stage [format %.3f [mean $branch_leaf]] ns"
puts $out "set gate_branch_grid {$columns $rows}"
dict for {region delays} [lsort -stride 2 -index 0 $leaf] {
  puts $out "set gate_branch_delay($region) [format %.3f [expr {$gate_stage + [mean $delays]}]]"
  puts $out "# region $region: leaf stage [format %.3f [mean $delays]] ns over [llength $delays] registers"
}
close $out
utl::info FLW 993 "branch delays written to $::env(BRANCH_OUT)"
