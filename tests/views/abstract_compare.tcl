if {$argc != 3} {
  puts stderr "usage: tclsh abstract_compare.tcl REFERENCE_LEF GRADE_LEF REPORT"
  exit 2
}
lassign $argv reference_lef grade_lef report

set failures {}
set unread 0

proc fail {text} {
  lappend ::failures "FAIL $text"
}

# lengths in whole nm, and back to um for the report
proc nm {value} {
  expr {round($value * 1000.0)}
}
proc um {nm} {
  set text [format %.3f [expr {$nm / 1000.0}]]
  regsub {\.?0+$} $text "" text
  if {$text in {"" "-"}} {
    set text 0
  }
  set text
}
proc rect_text {rect} {
  join [lmap value $rect {um $value}] " "
}

proc numbers {tokens} {
  foreach token $tokens {
    if {![string is double -strict $token] || [catch {nm $token}]} {
      return ""
    }
  }
  lmap token $tokens {nm $token}
}

# the abstract as a dict: macro fields, pins and obstructions; every line it cannot place is a problem
proc read_lef {path label} {
  set lef [dict create macro "" class "" foreign "" origin {0 0} size "" pins {} obs {} obs_options {} obs_count {}]
  if {[catch {open $path} file]} {
    fail "$label: cannot read $path: $file"
    set ::unread 1
    return $lef
  }
  set lines [split [read $file] \n]
  close $file

  set state top
  set macros 0
  set number 0
  foreach line $lines {
    incr number
    set tokens [regexp -all -inline {\S+} $line]
    set word [lindex $tokens 0]
    if {$word eq "" || [string index $word 0] eq "#"} continue
    set where "$label line $number"
    # every statement here ends with its own ;
    if {$word ne "MACRO" && $word ne "PIN" && $word ne "PORT" && $word ne "OBS" && $word ne "UNITS" && $word ne "END"} {
      if {[lindex $tokens end] ne ";" || [llength [lsearch -all -exact $tokens ";"]] != 1} {
        fail "$where: not understood: [string trim $line]"
        continue
      }
      set tokens [lrange $tokens 0 end-1]
    }
    set statement [join $tokens " "]
    set known 1
    switch -- $state {
      top {
        if {$word in {VERSION BUSBITCHARS DIVIDERCHAR} && [llength $tokens] == 2} {
          # header, not compared
        } elseif {$statement eq "UNITS"} {
          set state units
        } elseif {$statement eq "END LIBRARY"} {
          set state done
        } elseif {$word eq "MACRO" && [llength $tokens] == 2} {
          incr macros
          if {$macros > 1} {
            fail "$where: a second macro [lindex $tokens 1]"
          }
          dict set lef macro [lindex $tokens 1]
          set state macro
        } else {
          set known 0
        }
      }
      units {
        if {$statement eq "END UNITS"} {
          set state top
        } elseif {$word ni {DATABASE TIME CAPACITANCE RESISTANCE POWER CURRENT VOLTAGE FREQUENCY}} {
          set known 0
        }
      }
      macro {
        set values [numbers [lrange $tokens 1 end]]
        if {$word eq "CLASS" && [llength $tokens] >= 2} {
          dict set lef class [lrange $tokens 1 end]
        } elseif {$word eq "FOREIGN" && [llength $tokens] == 2} {
          dict set lef foreign [list [lindex $tokens 1] 0 0]
        } elseif {$word eq "FOREIGN" && [llength $tokens] == 4 && [numbers [lrange $tokens 2 3]] ne ""} {
          dict set lef foreign [list [lindex $tokens 1] {*}[numbers [lrange $tokens 2 3]]]
        } elseif {$word eq "ORIGIN" && [llength $values] == 2} {
          dict set lef origin $values
        } elseif {$word eq "SIZE" && [llength $tokens] == 4 && [lindex $tokens 2] eq "BY" && [numbers [lrange $tokens 1 1]] ne "" && [numbers [lrange $tokens 3 3]] ne ""} {
          dict set lef size [list [nm [lindex $tokens 1]] [nm [lindex $tokens 3]]]
        } elseif {$word eq "PIN" && [llength $tokens] == 2} {
          set pin [lindex $tokens 1]
          if {[dict exists $lef pins $pin]} {
            fail "$where: pin $pin a second time"
          }
          dict set lef pins $pin [dict create direction (none) use (none) ports 0 rects {}]
          set state pin
        } elseif {$statement eq "OBS"} {
          set state obs
          set layer ""
        } elseif {$statement eq "END [dict get $lef macro]"} {
          set state top
        } else {
          set known 0
        }
      }
      pin {
        if {$word eq "DIRECTION" && [llength $tokens] == 2} {
          dict set lef pins $pin direction [lindex $tokens 1]
        } elseif {$word eq "USE" && [llength $tokens] == 2} {
          dict set lef pins $pin use [lindex $tokens 1]
        } elseif {[string match ANTENNA* $word]} {
          # antenna values follow the routing and are not compared
        } elseif {$statement eq "PORT"} {
          dict with lef pins $pin {incr ports}
          set state port
          set layer ""
        } elseif {$statement eq "END $pin"} {
          set state macro
        } else {
          set known 0
        }
      }
      port - obs {
        set values [numbers [lrange $tokens 1 end]]
        if {$word eq "LAYER" && [llength $tokens] == 2} {
          set layer [lindex $tokens 1]
          set options ""
        } elseif {$state eq "obs" && $word eq "LAYER" && [llength $tokens] == 4 && [lindex $tokens 2] in {DESIGNRULEWIDTH SPACING} \
            && [numbers [lrange $tokens 3 3]] ne ""} {
          set layer [lindex $tokens 1]
          set options "[lindex $tokens 2] [um [nm [lindex $tokens 3]]]"
        } elseif {$word eq "RECT" && $layer ne "" && [llength $values] == 4} {
          # corners in either order
          lassign $values x1 y1 x2 y2
          set rect [list [expr {min($x1, $x2)}] [expr {min($y1, $y2)}] [expr {max($x1, $x2)}] [expr {max($y1, $y2)}]]
          if {$state eq "port"} {
            dict with lef pins $pin {lappend rects [list $layer {*}$rect]}
          } else {
            dict set lef obs $layer $rect 1
            set count 0
            set layer_options {}
            if {[dict exists $lef obs_count $layer]} {
              set count [dict get $lef obs_count $layer]
              set layer_options [dict get $lef obs_options $layer]
            }
            dict set lef obs_count $layer [incr count]
            if {$options ni $layer_options} {
              dict set lef obs_options $layer [linsert $layer_options end $options]
            }
          }
        } elseif {$statement eq "END"} {
          set state [expr {$state eq "port" ? "pin" : "macro"}]
        } else {
          set known 0
        }
      }
      done {
        set known 0
      }
    }
    if {!$known} {
      fail "$where: not understood: [string trim $line]"
    }
  }

  if {$macros == 0} {
    fail "$label: no macro in $path"
  } elseif {$state ni {top done}} {
    fail "$label: file ends inside a $state block"
  }
  if {$macros && [dict get $lef size] eq ""} {
    fail "$label: macro [dict get $lef macro] has no size"
  }
  if {$macros && [dict size [dict get $lef pins]] == 0} {
    fail "$label: macro [dict get $lef macro] has no pins"
  }
  return $lef
}

# the pins along each edge, by the side their shapes touch, in order along it
proc edges {lef} {
  set order [dict create west {} east {} south {} north {}]
  if {[llength [dict get $lef size]] != 2} {
    return $order
  }
  lassign [dict get $lef origin] ox oy
  lassign [dict get $lef size] width height
  set west [expr {-$ox}]
  set south [expr {-$oy}]
  set east [expr {$west + $width}]
  set north [expr {$south + $height}]
  dict for {pin data} [dict get $lef pins] {
    set along {}
    foreach shape [dict get $data rects] {
      lassign $shape layer xl yl xh yh
      foreach side {west east south north} touches [list [expr {$xl == $west}] [expr {$xh == $east}] [expr {$yl == $south}] [expr {$yh == $north}]] \
          position [list $yl $yl $xl $xl] {
        if {!$touches} continue
        if {![dict exists $along $side] || $position < [dict get $along $side]} {
          dict set along $side $position
        }
      }
    }
    dict for {side position} $along {
      dict lappend order $side [list $position $pin]
    }
  }
  dict map {side pins} $order {
    lmap entry [lsort -integer -index 0 [lsort -dictionary -index 1 $pins]] {lindex $entry 1}
  }
}

# the differences, the summary and the verdict, into the report and to stdout
proc finish {summary} {
  set lines $::failures
  lappend lines $summary
  set count [llength $::failures]
  if {$count} {
    lappend lines "abstract compare: FAIL ($count [expr {$count == 1 ? "difference" : "differences"}])"
  } else {
    lappend lines "abstract compare: PASS"
  }
  file mkdir [file dirname $::report]
  set file [open $::report w]
  puts $file [join $lines \n]
  close $file
  puts [join $lines \n]
  exit [expr {$count > 0}]
}

set reference [read_lef $reference_lef reference]
set grade [read_lef $grade_lef grade]
if {$unread} {
  finish "compared nothing: an abstract could not be read"
}

# the macro
proc macro_text {field value} {
  if {$value eq ""} {
    return (none)
  } elseif {$field eq "size"} {
    return "[um [lindex $value 0]] BY [um [lindex $value 1]]"
  } elseif {$field eq "origin"} {
    return [join [lmap v $value {um $v}] " "]
  } elseif {$field eq "foreign"} {
    return "[lindex $value 0] [um [lindex $value 1]] [um [lindex $value 2]]"
  }
  join $value " "
}
foreach field {macro class foreign origin size} {
  set a [dict get $reference $field]
  set b [dict get $grade $field]
  if {$a ne $b} {
    fail "macro $field: reference [macro_text $field $a], grade [macro_text $field $b]"
  }
}

# the pins
set reference_pins [dict get $reference pins]
set grade_pins [dict get $grade pins]
foreach pin [lsort -dictionary [dict keys $reference_pins]] {
  if {![dict exists $grade_pins $pin]} {
    fail "pin $pin: reference has it, grade does not"
  }
}
foreach pin [lsort -dictionary [dict keys $grade_pins]] {
  if {![dict exists $reference_pins $pin]} {
    fail "pin $pin: grade has it, reference does not"
    continue
  }
  set a [dict get $reference_pins $pin]
  set b [dict get $grade_pins $pin]
  foreach field {direction use ports} {
    if {[dict get $a $field] ne [dict get $b $field]} {
      fail "pin $pin $field: reference [dict get $a $field], grade [dict get $b $field]"
    }
  }
  # shapes by layer; a missing and an extra shape on one layer are shown as a pair
  set layers [lsort -unique [lmap shape [concat [dict get $a rects] [dict get $b rects]] {lindex $shape 0}]]
  foreach layer $layers {
    set in_a [lsort -unique [lmap shape [dict get $a rects] {expr {[lindex $shape 0] eq $layer ? [lrange $shape 1 end] : [continue]}}]]
    set in_b [lsort -unique [lmap shape [dict get $b rects] {expr {[lindex $shape 0] eq $layer ? [lrange $shape 1 end] : [continue]}}]]
    set only_a [lmap rect $in_a {expr {$rect ni $in_b ? $rect : [continue]}}]
    set only_b [lmap rect $in_b {expr {$rect ni $in_a ? $rect : [continue]}}]
    while {[llength $only_a] || [llength $only_b]} {
      set ra [expr {[llength $only_a] ? "RECT [rect_text [lindex $only_a 0]]" : "none"}]
      set rb [expr {[llength $only_b] ? "RECT [rect_text [lindex $only_b 0]]" : "none"}]
      fail "pin $pin $layer: reference $ra, grade $rb"
      set only_a [lrange $only_a 1 end]
      set only_b [lrange $only_b 1 end]
    }
  }
}

# the order along each edge
set reference_edges [edges $reference]
set grade_edges [edges $grade]
set edge_pins 0
foreach side {west east south north} {
  set a [dict get $reference_edges $side]
  set b [dict get $grade_edges $side]
  incr edge_pins [llength $a]
  if {$a eq $b} continue
  set differ 0
  set first ""
  for {set i 0} {$i < max([llength $a], [llength $b])} {incr i} {
    set na [expr {$i < [llength $a] ? [lindex $a $i] : "none"}]
    set nb [expr {$i < [llength $b] ? [lindex $b $i] : "none"}]
    if {$na ne $nb} {
      incr differ
      if {$first eq ""} {
        set first "position [expr {$i + 1}]: reference $na, grade $nb"
      }
    }
  }
  fail "$side edge order: $first ([llength $a] pins in reference, [llength $b] in grade, $differ positions differ)"
}

# the obstructions, per layer as sets of rectangles
set reference_obs [dict get $reference obs]
set grade_obs [dict get $grade obs]
set obs_rects 0
set layers [lsort -unique [concat [dict keys $reference_obs] [dict keys $grade_obs]]]
foreach layer $layers {
  set a [expr {[dict exists $reference_obs $layer] ? [dict get $reference_obs $layer] : {}}]
  set b [expr {[dict exists $grade_obs $layer] ? [dict get $grade_obs $layer] : {}}]
  incr obs_rects [dict size $a]
  if {![dict exists $reference_obs $layer]} {
    fail "obstruction $layer: grade has the layer ([dict size $b] rectangles), reference does not"
    continue
  }
  if {![dict exists $grade_obs $layer]} {
    fail "obstruction $layer: reference has the layer ([dict size $a] rectangles), grade does not"
    continue
  }
  set options_a [dict get $reference obs_options $layer]
  set options_b [dict get $grade obs_options $layer]
  if {[lsort $options_a] ne [lsort $options_b]} {
    set ta [join [lmap o $options_a {expr {$o eq "" ? "(none)" : $o}}] ", "]
    set tb [join [lmap o $options_b {expr {$o eq "" ? "(none)" : $o}}] ", "]
    fail "obstruction $layer options: reference $ta, grade $tb"
  }
  set missing 0
  foreach rect [lsort -integer -index 1 [lsort -integer -index 0 [dict keys $a]]] {
    if {![dict exists $b $rect]} {
      fail "obstruction $layer RECT [rect_text $rect]: reference has it, grade does not"
      incr missing
    }
  }
  foreach rect [lsort -integer -index 1 [lsort -integer -index 0 [dict keys $b]]] {
    if {![dict exists $a $rect]} {
      fail "obstruction $layer RECT [rect_text $rect]: grade has it, reference does not"
      incr missing
    }
  }
  # same sets, but a rectangle written twice in one of them
  set count_a [dict get $reference obs_count $layer]
  set count_b [dict get $grade obs_count $layer]
  if {!$missing && $count_a != $count_b} {
    fail "obstruction $layer rectangle lines: reference $count_a, grade $count_b"
  }
}

finish "compared $reference_lef with $grade_lef: [dict size $reference_pins] pins in reference, [dict size $grade_pins] in grade,\
$edge_pins on the edges of the reference, [llength $layers] obstruction layers with $obs_rects rectangles in reference"
