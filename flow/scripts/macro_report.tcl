set corner $::env(MACRO_CORNER)
foreach lib $::env(MACRO_LIBS) {
  read_liberty $lib
}
read_db $::env(MACRO_DB)
read_sdc $::env(MACRO_SDC)
# a stage before the tree is timed with ideal clocks and the placement's wire estimate
if {$::env(MACRO_SPEF) ne ""} {
  set_propagated_clock [all_clocks]
  read_spef $::env(MACRO_SPEF)
} elseif {[info exists ::env(LAYER_PARASITICS_FILE)] && $::env(LAYER_PARASITICS_FILE) ne ""} {
  # the flow variant's own wire parasitics, at this session's one corner
  set ::env(LAYER_RC_CORNER) $corner
  source $::env(LAYER_PARASITICS_FILE)
  estimate_parasitics -placement
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
}

set delay [expr {$::env(MACRO_CHECK) eq "setup" ? "max" : "min"}]

proc worst {args} {
  set paths [find_timing_paths -path_delay $::delay -group_path_count 1 {*}$args]
  if {![llength $paths]} {
    return "-"
  }
  format %.3f [get_property [lindex $paths 0] slack]
}

# registers that take the read data, through at most three cells
proc capture_arrival {inst} {
  set nets {}
  foreach output [$inst getITerms] {
    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
      lappend nets [$output getNet]
    }
  }
  set sum 0.0
  set count 0
  for {set level 0} {$level < 3} {incr level} {
    set next {}
    foreach net $nets {
      foreach load [$net getITerms] {
        set cell [$load getInst]
        if {![$load isInputSignal] || [$cell isBlock]} {
          continue
        }
        if {[$cell findITerm CLK] ne "NULL"} {
          if {[[$load getMTerm] getName] eq "D"} {
            set sum [expr {$sum + [get_property [get_pins [$cell getName]/CLK] arrival_max_rise]}]
            incr count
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
  expr {$count ? $sum / $count : ""}
}

set report [open $::env(MACRO_REPORT) w]
puts $report "# $::env(MACRO_CHECK) slack (ns) at $corner; advance = mean capture clock arrival - macro clock arrival"
puts $report [format "%-22s %8s %8s %8s %8s %8s" macro read enable address data advance]
foreach cell [get_cells -filter "is_memory"] {
  set name [get_full_name $cell]
  set inst [[ord::get_db_block] findInst $name]
  set captures [capture_arrival $inst]
  set clock [get_property [get_pins $name/A_CLK] arrival_max_rise]
  set advance [expr {$captures eq "" || $::env(MACRO_SPEF) eq "" ? "-" : [format %.3f [expr {$captures - $clock}]]}]
  puts $report [format "%-22s %8s %8s %8s %8s %8s" $name [worst -from $cell] \
    [worst -to [get_pins "$name/A_MEN $name/A_WEN $name/A_REN"]] [worst -to [get_pins $name/A_ADDR*]] \
    [worst -to [get_pins "$name/A_DIN* $name/A_BM*"]] $advance]
}
close $report
