# timing of each clock gate's enable. With ideal clocks a gate gets the same edge as its registers,
# but once the tree is built it gets it earlier by the delay of the branch below it, so before the
# tree its clock pin is given that much negative latency, taken by region from the table of
# GATE_BRANCH_DELAYS

proc clock_gates {} {
  set gates {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"} {
      lappend gates $inst
    }
  }
  return $gates
}

proc gate_branch_delay {inst} {
  global gate_branch_grid gate_branch_delay
  if {![info exists gate_branch_grid]} {
    source $::env(GATE_BRANCH_DELAYS)
  }
  lassign $gate_branch_grid columns rows
  set die [[ord::get_db_block] getDieArea]
  lassign [$inst getLocation] x y
  set column [expr {min($columns - 1, int(($x - [$die xMin]) * $columns / ([$die xMax] - [$die xMin])))}]
  set row [expr {min($rows - 1, int(($y - [$die yMin]) * $rows / ([$die yMax] - [$die yMin])))}]
  if {![info exists gate_branch_delay($column,$row)]} {
    utl::error FLW 994 "no branch delay for region $column,$row of [$inst getName] in $::env(GATE_BRANCH_DELAYS)"
  }
  return $gate_branch_delay($column,$row)
}

proc apply_gate_branches {} {
  foreach inst [clock_gates] {
    set_clock_latency [expr {-[gate_branch_delay $inst]}] [get_pins [$inst getName]/CLK]
  }
}

proc remove_gate_branches {} {
  foreach inst [clock_gates] {
    unset_clock_latency [get_pins [$inst getName]/CLK]
  }
}

# registers below a gate, through the buffers that the tree put there
proc gated_registers {inst} {
  set registers {}
  set pending {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend pending [$iterm getNet]
    }
  }
  while {[llength $pending] > 0} {
    set pending [lassign $pending net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set cell [$iterm getInst]
      if {[[$cell getMaster] isSequential]} {
        lappend registers $iterm
        continue
      }
      foreach output [$cell getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend pending [$output getNet]
        }
      }
    }
  }
  return $registers
}

# one line a gate: registers below it, branch delay allowed for before the tree or found after it,
# and the enable's setup slack
proc report_gate_enables {path title propagated} {
  set out [open $path w]
  puts $out "# $title"
  puts $out "# gate registers branch_ns enable_slack_ns"
  set worst 1e9
  set gates [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [clock_gates]]
  foreach inst $gates {
    set registers [gated_registers $inst]
    if {$propagated && [llength $registers] > 0} {
      set start [get_property [get_pins [$inst getName]/CLK] arrival_max_rise]
      set sum 0.0
      foreach iterm $registers {
        set sum [expr {$sum + [get_property [get_pins [get_full_name $iterm]] arrival_max_rise] - $start}]
      }
      set branch [expr {$sum / [llength $registers]}]
    } else {
      set branch [gate_branch_delay $inst]
    }
    set slack [get_property [get_pins [$inst getName]/GATE] slack_max]
    set worst [expr {min($worst, $slack)}]
    puts $out [format "%s %d %.3f %.3f" [string map {\\ {}} [$inst getName]] [llength $registers] $branch $slack]
  }
  puts $out "# [llength $gates] gates, worst enable slack [format %.3f $worst] ns"
  close $out
  utl::info FLW 995 "[llength $gates] clock gates, worst enable slack [format %.3f $worst] ns, in [file tail $path]"
}
