# clock gates whose registers take the edge early are delayed at their clock pin, so that the mean
# arrival at their registers comes within GATE_BALANCE_TOLERANCE of the mean of every register of
# clk_core. The tree builder balances the branches below the gates only coarsely, and an early
# branch takes setup margin from each path into it (1.3's worst path ended behind the
# microsequencer's fetch counter gate, 0.45 ns before its launching register)
set block [ord::get_db_block]
set tolerance $::env(GATE_BALANCE_TOLERANCE)
set report [open $::env(GATE_BALANCE_REPORT) w]

proc clock_pin_arrival {iterm} {
  get_property [get_pins [get_full_name $iterm]] arrival_max_rise
}

# registers below a clock net, through buffers, inverters and further gates; the gates met on the
# way are kept in ::gates_met
proc registers_below {net} {
  set found {}
  set ::gates_met {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets current]
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isBlock]} {
        continue
      }
      if {[string match *slgcp* [$master getName]]} {
        if {[[$iterm getMTerm] getName] ne "CLK"} {
          continue
        }
        lappend ::gates_met $inst
      } elseif {[$master isSequential]} {
        if {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
          lappend found $iterm
        }
        continue
      }
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend nets [$out getNet]
        }
      }
    }
  }
  return $found
}

proc mean {values} {
  expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

# mean arrival of every register of clk_core
set core_arrivals {}
foreach iterm [registers_below [[$block findBTerm clk_core] getNet]] {
  lappend core_arrivals [clock_pin_arrival $iterm]
}
set core_gates $::gates_met
set core_mean [mean $core_arrivals]
puts $report [format "# clk_core: %d registers, mean arrival %.3f ns" [llength $core_arrivals] $core_mean]

# gates, earliest first
set gates {}
foreach inst $core_gates {
  set sinks [registers_below [[$inst findITerm GCLK] getNet]]
  if {![llength $sinks]} {
    continue
  }
  set arrivals {}
  foreach iterm $sinks {
    lappend arrivals [clock_pin_arrival $iterm]
  }
  lappend gates [list $inst [expr {$core_mean - [mean $arrivals]}] [llength $sinks]]
}
set gates [lsort -real -decreasing -index 1 $gates]

# delay cells, longest first; each added cell is swapped for a shorter one while it overshoots
set delay_cells {sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd1_1 sg13g2_buf_1}
set db [ord::get_db]
set count 0
puts $report "# gate, registers, early before (ns), early after (ns), cells added"
foreach entry $gates {
  lassign $entry inst early sinks
  set probe [lindex [registers_below [[$inst findITerm GCLK] getNet]] 0]
  set added {}
  set need [expr {$early - $tolerance / 2}]
  while {$early > $tolerance && $need > $tolerance / 2} {
    set before [clock_pin_arrival $probe]
    set name gate_balance_[incr count]
    set buffer [insert_buffer -load_pins [get_full_name [$inst findITerm CLK]] -buffer_cell [lindex $delay_cells 0] \
      -buffer_name $name -net_name ${name}_net]
    if {[catch {$buffer getMaster}]} {
      set buffer [$block findInst [get_full_name $buffer]]
    }
    foreach cell $delay_cells {
      $buffer swapMaster [$db findMaster $cell]
      set delay [expr {[clock_pin_arrival $probe] - $before}]
      if {$delay <= $need + $tolerance / 2} {
        break
      }
    }
    lappend added [[$buffer getMaster] getName]
    set need [expr {$need - $delay}]
    if {$delay < 0.005} {
      utl::error FLW 961 "delay cell $name before [$inst getName] did not delay its registers"
    }
  }
  set arrivals {}
  foreach iterm [registers_below [[$inst findITerm GCLK] getNet]] {
    lappend arrivals [clock_pin_arrival $iterm]
  }
  puts $report [format "%s %d %.3f %.3f %s" [$inst getName] $sinks $early [expr {$core_mean - [mean $arrivals]}] [join $added ,]]
}
close $report
