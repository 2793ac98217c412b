# copies of the SDC views with two faults: the pixel input budget of func at the slow corner 1.2 ns
# later, and the sign-off procedure file sourced again in shift at the fast corner
foreach name {vpe_func_slow vpe_func_fast vpe_shift_slow vpe_shift_fast} {
  set file [open $::env(GOOD_DIR)/$name.sdc]
  set lines [split [read -nonewline $file] \n]
  close $file

  set changed 0
  if {$name eq "vpe_func_slow"} {
    set lines [lmap line $lines {
      if {[regsub {^set_input_delay 3\.800000 (.* -max .*\[get_ports \{pix_)} $line {set_input_delay 5.000000 \1} line]} {
        incr changed
      }
      set line
    }]
  } elseif {$name eq "vpe_shift_fast"} {
    set lines [linsert $lines 2 "source /opt/signoff/sdc.tcl"]
    incr changed
  }

  # a view without the planted line is no bad case
  if {$name in {vpe_func_slow vpe_shift_fast} && !$changed} {
    error "sdc_bad: nothing changed in $name.sdc"
  }
  set file [open $::env(BAD_DIR)/$name.sdc w]
  puts $file [join $lines \n]
  close $file
  puts "$name.sdc: $changed lines changed"
}
