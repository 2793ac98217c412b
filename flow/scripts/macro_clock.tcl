set block [ord::get_db_block]
set macro_buffer [[ord::get_db] findMaster sg13g2_buf_4]
set tolerance 0.05

set_propagated_clock [all_clocks]
estimate_parasitics -placement

proc clock_arrival {iterm} {
  get_property [get_pins [get_full_name $iterm]] arrival_max_rise
}

# registers that take the macro's read data, through at most three cells
proc capture_clock_pins {inst} {
  set nets {}
  foreach output [$inst getITerms] {
    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
      lappend nets [$output getNet]
    }
  }
  set pins {}
  for {set level 0} {$level < 3} {incr level} {
    set next {}
    foreach net $nets {
      foreach load [$net getITerms] {
        set cell [$load getInst]
        if {![$load isInputSignal] || [$cell isBlock]} {
          continue
        }
        set clock [$cell findITerm CLK]
        if {$clock ne "NULL"} {
          if {[[$load getMTerm] getName] eq "D"} {
            lappend pins $clock
          }
          continue
        }
        foreach output [$cell getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend next [$output getNet]
          }
        }
      }
    }
    set nets $next
  }
  lsort -unique $pins
}

proc is_inverter {master} {
  string match sg13g2_inv* [$master getName]
}

proc is_buffer {master} {
  expr {[string match sg13g2_buf* [$master getName]] || [is_inverter $master]}
}

# upstream nets of a clock pin through buffers and inverters, with their polarity
proc upstream_nets {iterm} {
  set found {}
  set inverted 0
  set net [$iterm getNet]
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![is_buffer [[$driver getInst] getMaster]]} {
      break
    }
    if {[is_inverter [[$driver getInst] getMaster]]} {
      set inverted [expr {!$inverted}]
    }
    set net [[[$driver getInst] findITerm A] getNet]
    lappend found [list $net $inverted]
  }
  return $found
}

# buffers and inverters left without loads by the move
proc remove_dead_drivers {net} {
  while {$net ne "NULL" && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![is_buffer [[$driver getInst] getMaster]]} {
      break
    }
    set inst [$driver getInst]
    set input [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    set net $input
  }
}

set plan_file $::env(MACRO_CLOCK_PLAN)
set handle [open $plan_file]
set lines [split [read $handle] "\n"]
close $handle
set built [open $::env(MACRO_CLOCK_BUILT) w]
puts $built "# macro capture_arrival planned built source_net"
foreach line $lines {
  if {$line eq "" || [string index $line 0] eq "#"} {
    continue
  }
  set name [lindex $line 0]
  set advance [lindex $line end]
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 986 "macro $name of the clock plan is not in the design"
  }
  set clock_pin [$inst findITerm A_CLK]
  set captures [capture_clock_pins $inst]
  if {![llength $captures]} {
    utl::error FLW 987 "no capture registers found for $name"
  }
  set sum 0.0
  foreach pin $captures {
    set sum [expr {$sum + [clock_arrival $pin]}]
  }
  set capture_arrival [expr {$sum / [llength $captures]}]
  if {$advance <= 0.0} {
    puts $built [list $name [format %.3f $capture_arrival] 0.00 [format %.3f [expr {$capture_arrival - [clock_arrival $clock_pin]}]] -]
    continue
  }

  # the macro's own buffer at its clock pin keeps the tree net that feeds it a trunk net, with
  # buffers as its only loads, so that the trunk rule still holds
  set old_net [$clock_pin getNet]
  set candidates [upstream_nets $clock_pin]
  lassign [$clock_pin getAvgXY] found pin_x pin_y
  set buffer [odb::dbInst_create $block $macro_buffer ${name}_clock_advance]
  $buffer setLocation $pin_x $pin_y
  $buffer setPlacementStatus PLACED
  set leaf [odb::dbNet_create $block ${name}_clock_advance_net]
  $leaf setSigType CLOCK
  $clock_pin disconnect
  $clock_pin connect $leaf
  [$buffer findITerm X] connect $leaf
  set input [$buffer findITerm A]

  # every upstream net of the macro's polarity, timed with the buffer on it; the advance counts
  # from the mean clock arrival at the registers that capture the reads
  set best ""
  set best_error ""
  foreach candidate $candidates {
    lassign $candidate net inverted
    if {$inverted} {
      continue
    }
    $input connect $net
    estimate_parasitics -placement
    set built_advance [expr {$capture_arrival - [clock_arrival $clock_pin]}]
    $input disconnect
    if {$built_advance > $advance + $tolerance} {
      continue
    }
    set error [expr {abs($built_advance - $advance)}]
    if {$best eq "" || $error < $best_error} {
      set best $net
      set best_error $error
    }
  }
  if {$best eq ""} {
    utl::error FLW 988 "no tree net gives $name an advance within [format %.2f [expr {$advance + $tolerance}]] ns"
  }
  $input connect $best
  remove_dead_drivers $old_net
  estimate_parasitics -placement
  set built_advance [expr {$capture_arrival - [clock_arrival $clock_pin]}]
  puts $built [list $name [format %.3f $capture_arrival] [format %.2f $advance] [format %.3f $built_advance] [$best getName]]
  utl::info FLW 989 [format "%s clocked %.3f ns before its captures (planned %.2f) from %s" \
    $name $built_advance $advance [$best getName]]
}
close $built
