set side $::env(CHECK_SIDE)
set work $::env(CHECK_DIR)

# the sign-off report's name for each corner of the views
set corner_names {slow slow_1p08V_125C fast fast_1p32V_m40C}

# commands that a plain SDC may hold; anything else, a procedure call above all, needs a script beside the view
set sdc_commands {
  current_design set_units create_clock create_generated_clock set_clock_groups set_clock_latency
  set_clock_uncertainty set_clock_transition set_propagated_clock set_clock_sense set_sense
  set_input_delay set_output_delay set_max_delay set_min_delay set_false_path set_multicycle_path
  set_case_analysis set_logic_zero set_logic_one set_disable_timing set_timing_derate
  set_driving_cell set_input_transition set_load set_max_transition set_max_capacitance
  set_max_fanout set_operating_conditions set_wire_load_model set_max_time_borrow
  set_min_pulse_width set_clock_gating_check set_ideal_network set_ideal_latency
  set_ideal_transition
}

if {$side eq "time"} {
  set mode $::env(CHECK_MODE)
  set corner $::env(CHECK_CORNER)
  set name vpe_${mode}_$corner
  set problems {}
  set slacks {}

  # inputs: the view, the netlist and the corner's extraction, alone in a folder of their own
  set inputs $work/$name
  file delete -force $inputs
  file mkdir $inputs
  set complete 1
  set sources [list $::env(CHECK_SDC_DIR)/$name.sdc $::env(CHECK_LAYOUT_DIR)/vpe.v $::env(CHECK_LAYOUT_DIR)/vpe_$corner.spef]
  foreach path $sources {
    if {![file readable $path]} {
      lappend problems "missing [file tail $path]"
      set complete 0
    } elseif {[file extension $path] eq ".sdc"} {
      file copy $path $inputs
    } else {
      file link -symbolic $inputs/[file tail $path] $path
    }
  }
  cd $inputs

  # the view as text: commands, files and paths
  if {[file exists $name.sdc]} {
    set file [open $name.sdc]
    set text [read $file]
    close $file
    set number 0
    set command ""
    foreach line [split $text \n] {
      incr number
      if {[regexp {(?:^|[\s\{\["'])(/[^\s\}\]"']+)} $line -> path]} {
        lappend problems "$name.sdc line $number: absolute path $path"
      }
      if {[regexp {\[\s*(source|include|read_sdc)\M} $line -> word]} {
        lappend problems "$name.sdc line $number: $word of another file"
      }
      if {$command eq ""} {
        set first $number
      }
      append command $line \n
      if {[string index $line end] eq "\\" || ![info complete $command]} continue
      set word [lindex [regexp -inline {^\s*([^\s;\\]*)} $command] 1]
      set command ""
      if {$word eq "" || [string index $word 0] eq "#"} continue
      if {$word in {source include read_sdc}} {
        lappend problems "$name.sdc line $first: $word of another file"
      } elseif {$word ni $sdc_commands} {
        lappend problems "$name.sdc line $first: $word is not a constraint command"
      }
    }
  }

  if {$complete} {
    foreach library $::env(CHECK_LIBS) {
      read_liberty $library
    }
    read_verilog vpe.v
    link_design vpe

    # no file may be read from here on, so that a view that needs the sign-off procedure file fails
    rename source refused_source
    proc source {args} { error "source is refused in this session: $args" }
    if {[info commands include] ne ""} {
      rename include refused_include
    }
    proc include {args} { error "include is refused in this session: $args" }

    # the extraction is read after the view, as sign-off reads it
    sta::redirect_string_begin
    set status [catch { read_sdc $name.sdc } error]
    set messages [sta::redirect_string_end]
    if {$status} {
      lappend problems "$name.sdc: $error"
    }
    foreach line [split $messages \n] {
      if {[regexp {^(\[(WARNING|ERROR)|(Warning|Error)\M)} $line]} {
        lappend problems "$name.sdc: $line"
      }
    }
    read_spef vpe_$corner.spef
    if {!$status} {
      dict set slacks setup [format %.6f [worst_slack -max]]
      dict set slacks hold [format %.6f [worst_slack -min]]
    }
  }

  set file [open $work/$name.txt.tmp w]
  dict for {check slack} $slacks {
    puts $file [list slack $check $slack]
  }
  foreach problem $problems {
    puts $file [list problem $problem]
  }
  close $file
  file rename -force $work/$name.txt.tmp $work/$name.txt
  exit 0
}

# a slack may differ from sign-off's by 3 ps. The router's timer and sign-off's differ by up to 1.2 ps
# in delay calculation on the release layout, and the limit stays under a tenth of the hold uncertainty
set tolerance 0.003

package require json
set file [open $::env(CHECK_SIGNOFF)]
set report [json::json2dict [read $file]]
close $file
set figures {}
if {[dict exists $report figures]} {
  set figures [dict get $report figures]
}

set rows {}
set failures {}
set count 0
foreach mode $::env(CHECK_MODES) {
  foreach corner $::env(CHECK_CORNERS) {
    set name vpe_${mode}_$corner
    set found {}
    set results $work/$name.txt
    if {![file readable $results]} {
      lappend failures "FAIL $mode $corner: no result from the timing session"
    } else {
      set file [open $results]
      foreach line [split [read -nonewline $file] \n] {
        lassign $line kind key value
        if {$kind eq "slack"} {
          dict set found $key $value
        } elseif {$kind eq "problem"} {
          lappend failures "FAIL $mode $corner: $key"
        } else {
          lappend failures "FAIL $mode $corner: unread result line: $line"
        }
      }
      close $file
    }
    foreach check {setup hold} {
      incr count
      set key ${check}_slack_${mode}_[dict get $corner_names $corner]_ns
      set view -
      set signoff -
      if {[dict exists $found $check]} {
        set view [dict get $found $check]
      } else {
        lappend failures "FAIL $mode $corner $check: not timed with the view"
      }
      if {[dict exists $figures $key]} {
        set signoff [dict get $figures $key]
      } else {
        lappend failures "FAIL $mode $corner $check: the sign-off report has no $key"
      }
      if {"-" in [list $view $signoff]} {
        lappend rows [list $mode $corner $check $signoff $view - untimed]
        continue
      }
      set difference [expr {$view - $signoff}]
      set verdict ok
      if {abs($difference) > $tolerance} {
        set verdict FAIL
        lappend failures [format "FAIL %s %s %s: view %.6f ns, sign-off %.6f ns, off by %+.6f ns" \
          $mode $corner $check $view $signoff $difference]
      }
      lappend rows [list $mode $corner $check [format %.6f $signoff] $view [format %+.6f $difference] $verdict]
    }
  }
}

# table
set format "%-6s %-6s %-6s %10s %10s %10s %7s"
set rule [format $format ====== ====== ====== ========== ========== ========== =======]
set lines {}
lappend lines $rule [format $format mode corner check sign-off view diff verdict] $rule
foreach row $rows {
  lappend lines [format $format {*}$row]
}
lappend lines $rule ""
lappend lines "Worst slack in ns, sign-off from $::env(CHECK_SIGNOFF), limit [format %.3f $tolerance] ns."
lappend lines {*}$failures
if {[llength $failures]} {
  lappend lines "sdc check: FAIL, [llength $failures] [expr {[llength $failures] == 1 ? "problem" : "problems"}]"
} else {
  lappend lines "sdc check: PASS, $count slacks"
}
set file [open $::env(CHECK_REPORT) w]
puts $file [join $lines \n]
close $file
puts [join $lines \n]
exit [expr {[llength $failures] > 0}]
