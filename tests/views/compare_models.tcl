# port arcs by mode: port, clock, derived values
# shift false-paths hold from the functional inputs, so its models carry setup alone there
set arcs {
  func {
    {ahb_haddr[5] clk_fabric {setup hold}}
    {ahb_hwdata[17] clk_fabric {setup hold}}
    {ahb_htrans[1] clk_fabric {setup hold}}
    {ahb_hrdata[9] clk_fabric {max min}}
    {ahb_hreadyout clk_fabric {max min}}
    {pix_valid clk_core {setup hold}}
    {pix_data[37] clk_core {setup hold}}
    {pix_ready clk_core {max min}}
    {res_ready clk_core {setup hold}}
    {res_data[22] clk_core {max min}}
    {res_valid clk_core {max min}}
    {res_first clk_core {max min}}
  }
  shift {
    {scan_in[0] clk_fabric {setup hold}}
    {scan_in[1] clk_core {setup hold}}
    {scan_in[6] clk_core {setup hold}}
    {scan_out[0] clk_core {max min}}
    {scan_out[7] clk_core {max min}}
    {ahb_haddr[5] clk_fabric setup}
    {ahb_hwdata[17] clk_fabric setup}
    {ahb_htrans[1] clk_fabric setup}
    {ahb_hrdata[9] clk_fabric {max min}}
    {ahb_hreadyout clk_fabric {max min}}
    {pix_valid clk_core setup}
    {pix_data[37] clk_core setup}
    {pix_ready clk_core {max min}}
    {res_ready clk_core setup}
    {res_data[22] clk_core {max min}}
    {res_valid clk_core {max min}}
    {res_first clk_core {max min}}
  }
}

set side $::env(COMPARE_SIDE)
set work $::env(COMPARE_DIR)

# setup and hold are the requirements at an input against its clock pin, max and min the
# clock-to-output delay, each derived from the worst slack and the constraints' port delay
proc time_arc {port clock value} {
  if {[get_ports -quiet $port] eq ""} {
    return [list none "no port $port"]
  }
  switch $value {
    setup { set ends [find_timing_paths -from [get_ports $port] -path_delay max] }
    hold { set ends [find_timing_paths -from [get_ports $port] -path_delay min] }
    max { set ends [find_timing_paths -to [get_ports $port] -path_delay max] }
    min { set ends [find_timing_paths -to [get_ports $port] -path_delay min] }
  }
  if {![llength $ends]} {
    return [list none "no constrained path"]
  }
  set end [lindex $ends 0]
  foreach other $ends {
    if {[$other slack] < [$end slack]} { set end $other }
  }
  set launch [get_name [$end startpoint_clock]]
  set capture [get_name [$end endpoint_clock]]
  if {$launch ne $clock || $capture ne $clock} {
    return [list none "path from $launch to $capture"]
  }
  if {$value in {setup hold} && ![$end is_check]} {
    return [list none "path ends at [get_full_name [$end pin]], not at a register check"]
  }
  if {$value in {max min} && ![$end is_output_delay]} {
    return [list none "path is not checked against the output delay"]
  }
  set slack [sta::time_sta_ui [$end slack]]
  set edge [sta::time_sta_ui [$end target_clk_time]]
  switch $value {
    setup { set result [expr {$edge - $::port_delay - $slack}] }
    hold { set result [expr {$::port_delay - $edge - $slack}] }
    max { set result [expr {$edge - $::port_delay - $slack}] }
    min { set result [expr {$slack + $edge - $::port_delay}] }
  }
  list [format %.4f $result] ""
}

if {$side in {full model}} {
  set mode $::env(COMPARE_MODE)
  set corner $::env(COMPARE_CORNER)

  # design
  if {$side eq "full"} {
    foreach library $::env(COMPARE_LIBS) {
      read_liberty $library
    }
    read_db $::env(COMPARE_DB)
    read_spef $::env(COMPARE_SPEF)
  } else {
    read_liberty $::env(COMPARE_MODEL)
    set cell [sta::find_liberty_cell vpe]
    if {$cell eq "NULL" || $cell eq ""} {
      error "compare: $::env(COMPARE_MODEL) has no cell vpe"
    }

    # one-instance wrapper with the model's ports
    set directions {}
    set widths {}
    set iterator [$cell liberty_port_iterator]
    while {[$iterator has_next]} {
      set port [$iterator next]
      set direction [sta::liberty_port_direction $port]
      if {$direction ni {input output}} continue
      if {[regexp {^(.*)\[(\d+)\]$} [get_name $port] -> bus bit]} {
        dict set directions $bus $direction
        if {![dict exists $widths $bus] || [dict get $widths $bus] <= $bit} {
          dict set widths $bus [expr {$bit + 1}]
        }
      } else {
        dict set directions [get_name $port] $direction
      }
    }
    $iterator finish
    set declarations {}
    set connections {}
    dict for {name direction} $directions {
      if {[dict exists $widths $name]} {
        lappend declarations "  $direction \[[expr {[dict get $widths $name] - 1}]:0\] $name;"
      } else {
        lappend declarations "  $direction $name;"
      }
      lappend connections "    .$name\($name\)"
    }
    set wrapper $work/vpe_wrapper_${mode}_$corner.v
    set file [open $wrapper w]
    puts $file "module vpe_wrapper ([join [dict keys $directions] {, }]);"
    puts $file [join $declarations \n]
    puts $file "  vpe u_vpe (\n[join $connections ,\n]\n  );"
    puts $file "endmodule"
    close $file
    read_verilog $wrapper
    link_design vpe_wrapper
  }

  # constraints
  read_sdc $::env(COMPARE_SDC)
  if {![info exists ::port_delay]} {
    error "compare: $::env(COMPARE_SDC) sets no port_delay"
  }

  # arcs
  set lines {}
  foreach arc [dict get $arcs $mode] {
    lassign $arc port clock values
    foreach value $values {
      lassign [time_arc $port $clock $value] result note
      if {$side eq "model" && [get_pins -quiet u_vpe/$port] eq ""} {
        set result none
        set note "the model has no pin $port"
      }
      lappend lines [list $port $value $result $note]
    }
  }
  set results $work/${mode}_${corner}_$side.txt
  set file [open $results.tmp w]
  puts $file [join $lines \n]
  close $file
  file rename -force $results.tmp $results
  exit 0
}

# a model arc may be off by 10 ps or 1% of the layout's value, whichever is larger: that covers
# interpolation between the model's table points and stays a fifth of the 50 ps hold uncertainty
set tolerance 0.010
set relative 0.01

# comparison
set rows {}
set failures {}
set largest {}
set count 0
foreach mode $::env(COMPARE_MODES) {
  foreach corner $::env(COMPARE_CORNERS) {
    foreach session {full model} {
      set found($session) {}
      set results $work/${mode}_${corner}_$session.txt
      if {![file readable $results]} continue
      set file [open $results]
      foreach line [split [read -nonewline $file] \n] {
        dict set found($session) [lrange $line 0 1] [lrange $line 2 3]
      }
      close $file
    }
    foreach arc [dict get $arcs $mode] {
      lassign $arc port clock values
      foreach value $values {
        incr count
        set measured {}
        set problems {}
        foreach session {full model} {
          if {![dict exists $found($session) [list $port $value]]} {
            lappend problems "no result from the $session session"
            continue
          }
          lassign [dict get $found($session) [list $port $value]] result note
          if {$result eq "none"} {
            lappend problems "not timed in the $session session: $note"
          } else {
            dict set measured $session $result
          }
        }
        if {[llength $problems]} {
          lappend rows [list $mode $corner $port $value - - - untimed]
          lappend failures "FAIL $mode $corner $port $value: [join $problems {; }]"
          continue
        }
        set full [dict get $measured full]
        set model [dict get $measured model]
        set difference [expr {$model - $full}]
        set limit [expr {max($tolerance, $relative * abs($full))}]
        set verdict ok
        if {abs($difference) > $limit} {
          set verdict FAIL
          lappend failures [format "FAIL %s %s %s %s: model %.4f ns, layout %.4f ns, off by %+.4f ns, limit %.4f ns" \
            $mode $corner $port $value $model $full $difference $limit]
        }
        if {![llength $largest] || abs($difference) > abs([lindex $largest 0])} {
          set largest [list $difference "$mode $corner $port $value"]
        }
        lappend rows [list $mode $corner $port $value $full $model [format %+.4f $difference] $verdict]
      }
    }
  }
}

# table
set format "%-6s %-6s %-14s %-5s %8s %8s %8s %7s"
set rule [format $format ====== ====== ============== ===== ======== ======== ======== =======]
set report {}
lappend report $rule [format $format mode corner port value layout model diff verdict] $rule
foreach row $rows {
  lappend report [format $format {*}$row]
}
lappend report $rule ""
lappend report "Times in ns. Setup and hold are required at the input against its clock pin, max and min are clock to output."
if {[llength $largest]} {
  lappend report [format "largest difference: %+.4f ns (%s)" {*}$largest]
}
lappend report {*}$failures
if {[llength $failures]} {
  lappend report "models check: FAIL, [llength $failures] of $count arcs"
} else {
  lappend report "models check: PASS, $count arcs"
}
set file [open $::env(COMPARE_REPORT) w]
puts $file [join $report \n]
close $file
puts [join $report \n]
exit [expr {[llength $failures] > 0}]
