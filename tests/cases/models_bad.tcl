# two arcs of a timing model changed in a copy: scan_in[1]'s hold 0.2 ns later, scan_out[0]'s rise 10% slower
set file [open $::env(GOOD_LIB)]
set lines [split [read -nonewline $file] \n]
close $file

set out {}
set pin ""
set type ""
set table ""
set changed {}
foreach line $lines {
  if {[regexp {^\s*pin\("([^"]+)"\)} $line -> name]} {
    set pin $name
  } elseif {[regexp {^\s*timing_type\s*:\s*(\w+)} $line -> name]} {
    set type $name
  } elseif {[regexp {^\s*(\w+)\(\w*\)\s*\{} $line -> name]} {
    set table $name
  } elseif {[regexp {^\s*\}} $line]} {
    set table ""
  }

  set change ""
  if {$pin eq "scan_in\[1\]" && $type eq "hold_rising" && $table in {rise_constraint fall_constraint}} {
    set change {+ 0.2}
  } elseif {$pin eq "scan_out\[0\]" && $type eq "rising_edge" && $table eq "cell_rise"} {
    set change {* 1.1}
  }
  if {$change ne "" && [regexp {^(.*?")([^"]+)(".*)$} $line -> head numbers tail]} {
    set numbers [lmap number [split $numbers ,] { format %.5f [expr "$number $change"] }]
    set line $head[join $numbers ,]$tail
    dict incr changed "$pin $type $table"
  }
  lappend out $line
}

# every table of both arcs, early and late, or the copy is no bad case
set expected {
  {scan_in[1] hold_rising rise_constraint} {scan_in[1] hold_rising fall_constraint}
  {scan_out[0] rising_edge cell_rise}
}
foreach key $expected {
  if {![dict exists $changed $key]} {
    error "models_bad: $::env(GOOD_LIB) has no $key table"
  }
}

set file [open $::env(BAD_LIB) w]
puts $file [join $out \n]
close $file
dict for {key rows} $changed {
  puts "changed $key: $rows rows"
}
