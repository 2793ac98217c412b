if {$argc != 2} {
  puts stderr "usage: tclsh abstract_moved_pin.tcl GOOD_LEF BAD_LEF"
  exit 2
}
lassign $argv good_lef bad_lef

# the faults: pix_data[5] one pin pitch further along its edge, one Metal5 obstruction less
set pin {pix_data[5]}
set step 1.26

proc um {value} {
  set text [format %.3f $value]
  regsub {\.?0+$} $text "" text
  set text
}

set file [open $good_lef]
set lines [split [read $file] \n]
close $file

set size {}
foreach line $lines {
  if {[regexp {^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;} $line -> width height]} {
    set size [list $width $height]
    break
  }
}
if {$size eq ""} {
  puts stderr "abstract_moved_pin: no SIZE in $good_lef"
  exit 1
}

set out {}
set in_pin 0
set in_obs 0
set layer ""
set moved 0
set removed 0
foreach line $lines {
  set tokens [regexp -all -inline {\S+} $line]
  set word [lindex $tokens 0]
  if {$word eq "PIN"} {
    set in_pin [expr {[lindex $tokens 1] eq $pin}]
  } elseif {$word eq "END" && [lindex $tokens 1] eq $pin} {
    set in_pin 0
  } elseif {$word eq "OBS"} {
    set in_obs 1
  } elseif {$in_obs && $word eq "LAYER"} {
    set layer [lindex $tokens 1]
  } elseif {$in_obs && $word eq "END"} {
    set in_obs 0
  } elseif {$word eq "RECT" && $in_pin} {
    # along the west and east edges the pin moves north, along the others east; back if it would leave the side
    lassign [lrange $tokens 1 4] x1 y1 x2 y2
    if {$x1 == 0 || $x2 == [lindex $size 0]} {
      set axis y
      if {$y2 + $step > [lindex $size 1]} {
        set step -$step
      }
      set y1 [expr {$y1 + $step}]
      set y2 [expr {$y2 + $step}]
    } elseif {$y1 == 0 || $y2 == [lindex $size 1]} {
      set axis x
      if {$x2 + $step > [lindex $size 0]} {
        set step -$step
      }
      set x1 [expr {$x1 + $step}]
      set x2 [expr {$x2 + $step}]
    } else {
      puts stderr "abstract_moved_pin: $pin rectangle [lrange $tokens 1 4] touches no edge"
      exit 1
    }
    set new "[string range $line 0 [string first RECT $line]-1]RECT  [um $x1] [um $y1] [um $x2] [um $y2] ;"
    puts "$pin: [string trim $line] -> [string trim $new] ($step um in $axis)"
    lappend out $new
    incr moved
    continue
  } elseif {$word eq "RECT" && $in_obs && $layer eq "Metal5" && !$removed} {
    puts "obstruction Metal5: [string trim $line] removed"
    incr removed
    continue
  }
  lappend out $line
}

if {!$moved} {
  puts stderr "abstract_moved_pin: no rectangle of pin $pin in $good_lef"
  exit 1
}
if {!$removed} {
  puts stderr "abstract_moved_pin: no Metal5 obstruction in $good_lef"
  exit 1
}
file mkdir [file dirname $bad_lef]
set file [open $bad_lef w]
puts -nonewline $file [join $out \n]
close $file
