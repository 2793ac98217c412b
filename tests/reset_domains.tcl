if {$argc != 1} {
  puts stderr "usage: tclsh reset_domains.tcl NETLIST (kit files from PLATFORM_DIR, SLOW_LIB_FILES and ADDITIONAL_LEFS)"
  exit 2
}
set netlist_path [lindex $argv 0]

# reset sources and the clock of their own domain
set clock_ports {clk_core clk_fabric}
set sources {
  core   {label "core reset" register u_reset_sync.stage2 clock clk_core}
  fabric {label "fabric reset" port rst_fabric_n clock clk_fabric}
}

set violations {}
set errors {}

proc violation {text} {
  lappend ::violations "FAIL $text"
}
proc error_line {text} {
  lappend ::errors "FAIL $text"
}

# a reading fault stops the check at once, because nothing after it could be trusted
proc unreadable {text} {
  puts "FAIL $text"
  puts "reset domains: FAIL, the inputs could not be read"
  exit 1
}

proc count {number {noun ""}} {
  regsub -all {(\d)(?=(\d{3})+$)} $number {\1,} text
  if {$noun ne ""} {
    append text " " $noun [expr {$number == 1 ? "" : "s"}]
  }
  set text
}

proc read_file {path} {
  if {[catch {open $path} file]} {
    unreadable "cannot read $path: $file"
  }
  set text [read $file]
  close $file
  set text
}

foreach name {PLATFORM_DIR SLOW_LIB_FILES ADDITIONAL_LEFS} {
  if {![info exists env($name)] || [string trim $env($name)] eq ""} {
    unreadable "$name is not set"
  }
}
set lib_paths $env(SLOW_LIB_FILES)
set lef_paths [list $env(PLATFORM_DIR)/lef/sg13g2_stdcell.lef {*}$env(ADDITIONAL_LEFS)]

# liberty as a tree of groups: {type args attributes children}. A simple attribute ends at its ';'
# or at the end of its line, because the memories' files leave out some of the semicolons
proc lib_tokens {path} {
  set text [read_file $path]
  regsub -all {/\*.*?\*/} $text " " text
  regsub -all {\\[ \t\r]*\n} $text " " text
  set tokens [regexp -all -inline {"(?:[^"\\]|\\.)*"|\n|[{}();:,]|[^\s{}();:,"]+} $text]
  lsearch -all -inline -exact -not $tokens "\\"
}

proc lib_value {text} {
  string trim [string map {\\\n ""} $text] {"}
}

proc lib_skip {tokens indexVar} {
  upvar $indexVar index
  while {[lindex $tokens $index] eq "\n"} {
    incr index
  }
}

proc lib_group {tokens indexVar path} {
  upvar $indexVar index
  set attributes {}
  set children {}
  set total [llength $tokens]
  while 1 {
    lib_skip $tokens index
    if {$index >= $total} break
    set name [lindex $tokens $index]
    incr index
    if {$name eq "\}"} {
      return [list $attributes $children]
    }
    if {$name in {"\{" ";" ":" "(" ")" ","}} {
      unreadable "$path: unexpected '$name' near token $index"
    }
    lib_skip $tokens index
    set next [lindex $tokens $index]
    incr index
    if {$next eq ":"} {
      set value {}
      while {$index < $total} {
        set token [lindex $tokens $index]
        if {$token eq ";" || ($token eq "\n" && [llength $value] > 0)} break
        if {$token in {"\{" "\}"}} {
          unreadable "$path: attribute $name has no end before token $index"
        }
        if {$token ne "\n"} {
          lappend value [lib_value $token]
        }
        incr index
      }
      incr index
      dict set attributes $name [join $value " "]
    } elseif {$next eq "("} {
      set arguments {}
      while {$index < $total && [lindex $tokens $index] ne ")"} {
        set token [lindex $tokens $index]
        if {$token ni {"," "\n"}} {
          lappend arguments [lib_value $token]
        }
        incr index
      }
      incr index
      lib_skip $tokens index
      if {[lindex $tokens $index] eq "\{"} {
        incr index
        lassign [lib_group $tokens index $path] group_attributes group_children
        lappend children [list $name $arguments $group_attributes $group_children]
      } elseif {[lindex $tokens $index] eq ";"} {
        incr index
      }
    } else {
      unreadable "$path: statement $name is neither an attribute nor a group near token $index"
    }
  }
  unreadable "$path: group not closed at the end of the file"
}

proc lib_variables {expression pins} {
  set names {}
  foreach word [regexp -all -inline {[A-Za-z_][A-Za-z0-9_\[\]]*} $expression] {
    if {$word in $pins && $word ni $names} {
      lappend names $word
    }
  }
  set names
}

proc truthy {value} {
  expr {[string tolower $value] eq "true"}
}

# cell records: kind, pins (direction, role), buses, output functions
proc read_liberty {path} {
  set tokens [lib_tokens $path]
  set index 0
  lib_skip $tokens index
  if {[lindex $tokens $index] ne "library" || [lindex $tokens $index+1] ne "("} {
    unreadable "$path: no library group"
  }
  incr index 2
  while {[lindex $tokens $index] ne ")"} {incr index}
  incr index
  lib_skip $tokens index
  if {[lindex $tokens $index] ne "\{"} {
    unreadable "$path: no library group"
  }
  incr index
  lassign [lib_group $tokens index $path] attributes groups

  set types {}
  foreach group $groups {
    lassign $group type arguments group_attributes
    if {$type eq "type"} {
      dict set types [lindex $arguments 0] [list [dict get $group_attributes bit_from] [dict get $group_attributes bit_to]]
    }
  }

  foreach group $groups {
    lassign $group type arguments cell_attributes children
    if {$type ne "cell"} continue
    set cell [lindex $arguments 0]
    set pins {}
    set functions {}
    set buses {}
    set sequential {}
    set clock_gate [dict exists $cell_attributes clock_gating_integrated_cell]
    set statetable 0
    set memory 0
    foreach child $children {
      lassign $child child_type child_arguments child_attributes grandchildren
      switch -- $child_type {
        pin {
          foreach pin $child_arguments {
            dict set pins $pin $child_attributes
          }
        }
        bus {
          set bus [lindex $child_arguments 0]
          if {![dict exists $child_attributes bus_type] || ![dict exists $types [dict get $child_attributes bus_type]]} {
            unreadable "$path: bus $bus of $cell has no known bus_type"
          }
          lassign [dict get $types [dict get $child_attributes bus_type]] from to
          dict set buses $bus [list $from $to]
          set bus_attributes $child_attributes
          foreach grandchild $grandchildren {
            lassign $grandchild grandchild_type grandchild_arguments grandchild_attributes
            if {$grandchild_type eq "pin"} {
              set bus_attributes [dict merge $grandchild_attributes $bus_attributes]
            }
          }
          set step [expr {$from > $to ? -1 : 1}]
          for {set bit $from} {1} {incr bit $step} {
            dict set pins "$bus\[$bit\]" $bus_attributes
            if {$bit == $to} break
          }
        }
        ff - ff_bank - latch - latch_bank {
          lappend sequential [list $child_type $child_attributes]
        }
        statetable {
          set statetable 1
        }
        memory {
          set memory 1
        }
      }
    }

    # directions and roles of signal pins
    set inputs {}
    set outputs {}
    set record_pins {}
    dict for {pin pin_attributes} $pins {
      if {[dict exists $pin_attributes direction]} {
        set direction [dict get $pin_attributes direction]
      } else {
        set direction ""
      }
      switch -- $direction {
        input {lappend inputs $pin}
        output {lappend outputs $pin}
        internal {continue}
        default {
          dict set record_pins $pin [list direction unknown role ""]
          continue
        }
      }
      dict set record_pins $pin [list direction $direction role ""]
      if {$direction eq "output" && [dict exists $pin_attributes function]} {
        dict set functions $pin [dict get $pin_attributes function]
      }
    }

    set roles {}
    if {$clock_gate} {
      set kind gate
      dict for {pin pin_attributes} $pins {
        foreach {attribute role} {clock_gate_clock_pin clock clock_gate_enable_pin enable clock_gate_test_pin enable clock_gate_out_pin gclk} {
          if {[dict exists $pin_attributes $attribute] && [truthy [dict get $pin_attributes $attribute]]} {
            dict set roles $pin $role
          }
        }
      }
    } elseif {$memory} {
      set kind macro
    } elseif {[llength $sequential] > 0} {
      set kind register
      foreach item $sequential {
        lassign $item group_type group_attributes
        if {[string match latch* $group_type]} {
          set kind latch
          set fields {enable clock data_in data clear clear preset preset}
        } else {
          set fields {clocked_on clock clocked_on_also clock next_state data clear clear preset preset}
        }
        foreach {field role} $fields {
          if {[dict exists $group_attributes $field]} {
            foreach pin [lib_variables [dict get $group_attributes $field] $inputs] {
              if {![dict exists $roles $pin]} {
                dict set roles $pin $role
              }
            }
          }
        }
      }
    } elseif {$statetable} {
      set kind unknown
    } elseif {[llength $outputs] == 0} {
      set kind passive
    } elseif {[dict size $functions] == [llength $outputs]} {
      set kind comb
    } else {
      set kind unknown
    }
    if {$kind eq "macro"} {
      foreach pin $inputs {
        set pin_attributes [dict get $pins $pin]
        if {[dict exists $pin_attributes clock] && [truthy [dict get $pin_attributes clock]]} {
          dict set roles $pin clock
        } else {
          dict set roles $pin data
        }
      }
    }
    dict for {pin role} $roles {
      if {[dict exists $record_pins $pin]} {
        dict set record_pins $pin role $role
      }
    }

    # buffers and inverters, for the clock trace and the synchronizer's output
    set simple ""
    if {$kind eq "comb" && [llength $inputs] == 1 && [llength $outputs] == 1} {
      set function [string map {" " "" "(" "" ")" ""} [dict get $functions [lindex $outputs 0]]]
      set input [lindex $inputs 0]
      if {$function eq $input} {
        set simple buffer
      } elseif {$function in [list "!$input" "$input'"]} {
        set simple inverter
      }
    }

    set record [dict create kind $kind pins $record_pins buses $buses simple $simple]
    if {[dict exists $::cells $cell] && [dict get $::cells $cell] ne $record} {
      unreadable "$path: cell $cell differs from its definition in an earlier file"
    }
    dict set ::cells $cell $record
  }
}

# pin directions and macro class from the LEF, checked against the liberty
proc read_lef {path} {
  set macro ""
  set pin ""
  set properties 0
  foreach line [split [read_file $path] \n] {
    set words [regexp -all -inline {\S+} $line]
    set word [lindex $words 0]
    if {$properties} {
      set properties [expr {$words ne {END PROPERTYDEFINITIONS}}]
      continue
    }
    if {$macro eq ""} {
      if {$word eq "PROPERTYDEFINITIONS"} {
        set properties 1
      } elseif {$word eq "MACRO"} {
        set macro [lindex $words 1]
        dict set ::lef_cells $macro [dict create class "" pins {}]
      }
      continue
    }
    if {$pin ne ""} {
      switch -- $word {
        DIRECTION {dict set ::lef_cells $macro pins $pin direction [string tolower [lindex $words 1]]}
        USE {dict set ::lef_cells $macro pins $pin use [string tolower [lindex $words 1]]}
        END {
          if {[lindex $words 1] eq $pin} {
            set pin ""
          }
        }
      }
      continue
    }
    switch -- $word {
      CLASS {dict set ::lef_cells $macro class [lindex $words 1]}
      PIN {
        set pin [lindex $words 1]
        dict set ::lef_cells $macro pins $pin [dict create direction "" use signal]
      }
      END {
        if {[lindex $words 1] eq $macro} {
          set macro ""
        }
      }
    }
  }
  if {$macro ne ""} {
    unreadable "$path: MACRO $macro not closed"
  }
}

set cells {}
set lef_cells {}
foreach path $lib_paths {
  read_liberty $path
}
foreach path $lef_paths {
  read_lef $path
}

# a cell is usable only where the LEF agrees with the liberty on its class and pin directions
proc cell_problem {cell} {
  if {![dict exists $::cells $cell]} {
    return "is in no liberty file"
  }
  if {![dict exists $::lef_cells $cell]} {
    return "is in no LEF file"
  }
  set record [dict get $::cells $cell]
  set kind [dict get $record kind]
  set lef [dict get $::lef_cells $cell]
  if {$kind eq "unknown"} {
    return "has a function that this check cannot classify"
  }
  if {([dict get $lef class] eq "BLOCK") != ($kind eq "macro")} {
    return "is LEF class [dict get $lef class] but liberty kind $kind"
  }
  set lef_pins 0
  dict for {pin fields} [dict get $lef pins] {
    if {[dict get $fields use] in {power ground}} continue
    incr lef_pins
    if {![dict exists $record pins $pin]} {
      return "has LEF pin $pin that the liberty lacks"
    }
    if {[dict get $record pins $pin direction] ne [dict get $fields direction]} {
      return "pin $pin is [dict get $fields direction] in the LEF but [dict get $record pins $pin direction] in the liberty"
    }
  }
  if {$lef_pins != [dict size [dict get $record pins]]} {
    return "has [dict size [dict get $record pins]] liberty pins but $lef_pins LEF signal pins"
  }
  dict for {pin fields} [dict get $record pins] {
    if {[dict get $fields direction] eq "input" && $kind in {register latch gate macro} && [dict get $fields role] eq ""} {
      return "input $pin has no role in its sequential function"
    }
  }
  return ""
}

# the netlist, statement by statement
set module ""
set declared {}
set ports {}
set instances {}
set assigns {}

proc net_error {line text} {
  unreadable "$::netlist_path line $line: $text"
}

proc net_name {token} {
  if {[string index $token 0] eq "\\"} {
    return [string range $token 1 end]
  }
  set token
}

proc constant_bits {line token} {
  if {![regexp {^([0-9]+)'[sS]?([bBhHoOdD])([0-9a-fA-FxXzZ_?]+)$} $token -> width base digits]} {
    net_error $line "constant $token has no width"
  }
  set digits [string tolower [string map {_ ""} $digits]]
  set bits {}
  switch -- [string tolower $base] {
    b {set per 1}
    o {set per 3}
    h {set per 4}
    d {
      if {![string is digit $digits]} {
        net_error $line "constant $token"
      }
      set value $digits
      for {set i 0} {$i < $width} {incr i} {
        set bits [linsert $bits 0 "1'b[expr {$value & 1}]"]
        set value [expr {$value >> 1}]
      }
      return $bits
    }
  }
  foreach digit [split $digits ""] {
    if {$digit in {x z ?}} {
      lappend bits {*}[lrepeat $per "1'b[string map {? z} $digit]"]
    } else {
      scan $digit %x value
      for {set i [expr {$per - 1}]} {$i >= 0} {incr i -1} {
        lappend bits "1'b[expr {($value >> $i) & 1}]"
      }
    }
  }
  set bits [lrange $bits end-[expr {$width - 1}] end]
  while {[llength $bits] < $width} {
    set bits [linsert $bits 0 "1'b0"]
  }
  set bits
}

proc range_bits {name from to} {
  set bits {}
  set step [expr {$from > $to ? -1 : 1}]
  for {set bit $from} {1} {incr bit $step} {
    lappend bits "$name\[$bit\]"
    if {$bit == $to} break
  }
  set bits
}

# an expression as its bits, most significant first
proc expression_bits {line tokens indexVar} {
  upvar $indexVar index
  set token [lindex $tokens $index]
  incr index
  if {$token eq "\{"} {
    if {[string is digit -strict [lindex $tokens $index]] && [lindex $tokens $index+1] eq "\{"} {
      set times [lindex $tokens $index]
      incr index
      set inner [expression_bits $line $tokens index]
      if {[lindex $tokens $index] ne "\}"} {
        net_error $line "replication not closed"
      }
      incr index
      set bits {}
      for {set i 0} {$i < $times} {incr i} {
        lappend bits {*}$inner
      }
      return $bits
    }
    set bits {}
    while 1 {
      lappend bits {*}[expression_bits $line $tokens index]
      set token [lindex $tokens $index]
      incr index
      if {$token eq "\}"} break
      if {$token ne ","} {
        net_error $line "unexpected '$token' in a concatenation"
      }
    }
    return $bits
  }
  if {[string match {*'*} $token]} {
    return [constant_bits $line $token]
  }
  if {![regexp {^(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)$} $token]} {
    net_error $line "unexpected '$token' in a connection"
  }
  set name [net_name $token]
  if {![dict exists $::declared $name]} {
    net_error $line "net $name is not declared"
  }
  set range [dict get $::declared $name]
  if {[lindex $tokens $index] eq "\["} {
    if {$range eq ""} {
      net_error $line "bit select of scalar net $name"
    }
    set from [lindex $tokens $index+1]
    if {[lindex $tokens $index+2] eq ":"} {
      set to [lindex $tokens $index+3]
      set close [expr {$index + 4}]
    } else {
      set to $from
      set close [expr {$index + 2}]
    }
    if {![string is digit -strict $from] || ![string is digit -strict $to] || [lindex $tokens $close] ne "\]"} {
      net_error $line "select of $name"
    }
    lassign $range msb lsb
    foreach bit [list $from $to] {
      if {$bit > max($msb, $lsb) || $bit < min($msb, $lsb)} {
        net_error $line "bit $bit of $name outside \[$msb:$lsb\]"
      }
    }
    set index [expr {$close + 1}]
    return [range_bits $name $from $to]
  }
  if {$range eq ""} {
    return [list $name]
  }
  range_bits $name {*}$range
}

proc declaration {line tokens} {
  set keyword [lindex $tokens 0]
  set index 1
  if {[lindex $tokens $index] in {wire reg}} {
    incr index
  }
  set range ""
  if {[lindex $tokens $index] eq "\["} {
    lassign [lrange $tokens $index+1 $index+4] from colon to close
    if {![string is integer -strict $from] || $colon ne ":" || ![string is integer -strict $to] || $close ne "\]"} {
      net_error $line "range of a $keyword declaration"
    }
    set range [list $from $to]
    incr index 5
  }
  set expect name
  foreach token [lrange $tokens $index end] {
    if {$expect eq "name"} {
      if {![regexp {^(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)$} $token]} {
        net_error $line "unexpected '$token' in a $keyword declaration"
      }
      set name [net_name $token]
      if {[dict exists $::declared $name] && [dict get $::declared $name] ne $range} {
        net_error $line "$name declared twice with different ranges"
      }
      dict set ::declared $name $range
      if {$keyword ne "wire"} {
        dict set ::ports $name $keyword
      }
      set expect comma
    } elseif {$token eq ","} {
      set expect name
    } else {
      net_error $line "unexpected '$token' in a $keyword declaration"
    }
  }
  if {$expect ne "comma"} {
    net_error $line "empty $keyword declaration"
  }
}

proc instance {line tokens} {
  lassign $tokens cell name open
  if {![regexp {^[A-Za-z_][A-Za-z0-9_$]*$} $cell]} {
    net_error $line "statement starting with '$cell'"
  }
  if {$name eq "#"} {
    net_error $line "parameters on instance of $cell"
  }
  if {![regexp {^(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)$} $name] || $open ne "("} {
    net_error $line "instance of $cell"
  }
  set name [net_name $name]
  if {[dict exists $::instances $name]} {
    net_error $line "instance $name twice"
  }
  set connections {}
  set index 3
  if {[lindex $tokens $index] eq ")"} {
    incr index
  } else {
    while 1 {
      if {[lindex $tokens $index] ne "."} {
        net_error $line "connection by position on $name"
      }
      set pin [lindex $tokens $index+1]
      if {[lindex $tokens $index+2] ne "("} {
        net_error $line "connection of $name.$pin"
      }
      set index [expr {$index + 3}]
      if {[lindex $tokens $index] eq ")"} {
        set bits {}
      } else {
        set bits [expression_bits $line $tokens index]
        if {[lindex $tokens $index] ne ")"} {
          net_error $line "connection of $name.$pin not closed"
        }
      }
      incr index
      if {[dict exists $connections $pin]} {
        net_error $line "$name.$pin connected twice"
      }
      dict set connections $pin $bits
      set token [lindex $tokens $index]
      incr index
      if {$token eq ")"} break
      if {$token ne ","} {
        net_error $line "unexpected '$token' after $name.$pin"
      }
    }
  }
  if {$index != [llength $tokens]} {
    net_error $line "text after instance $name"
  }
  dict set ::instances $name [list $cell $connections $line]
}

proc statement {line tokens} {
  set keyword [lindex $tokens 0]
  switch -- $keyword {
    module {
      if {$::module ne ""} {
        net_error $line "a second module ([lindex $tokens 1]); the netlist must be flat"
      }
      set ::module [net_name [lindex $tokens 1]]
    }
    input - output - inout - wire {
      if {$::module eq ""} {
        net_error $line "$keyword outside a module"
      }
      declaration $line $tokens
    }
    assign {
      set index 1
      set left [expression_bits $line $tokens index]
      if {[lindex $tokens $index] ne "="} {
        net_error $line "assign without '='"
      }
      incr index
      set right [expression_bits $line $tokens index]
      if {$index != [llength $tokens] || [llength $left] != [llength $right]} {
        net_error $line "assign of unequal widths or with trailing text"
      }
      foreach a $left b $right {
        lappend ::assigns [list $a $b $line]
      }
    }
    default {
      if {$::module eq ""} {
        net_error $line "statement outside a module"
      }
      instance $line $tokens
    }
  }
}

set text [read_file $netlist_path]
set number 0
set in_comment 0
set tokens {}
set start 0
set ended 0
set token_pattern {\\\S+|[A-Za-z_][A-Za-z0-9_$]*|[0-9]+'[sS]?[bBhHoOdD][0-9a-fA-FxXzZ_?]+|[0-9]+|[(){}\[\]:;,.=#]|\S}
foreach line [split $text \n] {
  incr number

  # block and line comments
  if {$in_comment} {
    set close [string first "*/" $line]
    if {$close < 0} continue
    set line [string range $line $close+2 end]
    set in_comment 0
  }
  while {[set open [string first "/*" $line]] >= 0} {
    set close [string first "*/" $line $open+2]
    if {$close < 0} {
      set line [string range $line 0 $open-1]
      set in_comment 1
      break
    }
    set line [string replace $line $open $close+1 " "]
  }
  set comment [string first "//" $line]
  if {$comment >= 0} {
    set line [string range $line 0 $comment-1]
  }

  foreach token [regexp -all -inline $token_pattern $line] {
    if {[string length $token] == 1 && ![regexp {[A-Za-z0-9_(){}\[\]:;,.=#]} $token]} {
      net_error $number "cannot read '$token'"
    }
    if {$ended} {
      net_error $number "text after endmodule"
    }
    if {[llength $tokens] == 0} {
      set start $number
      if {$token eq "endmodule"} {
        set ended 1
        continue
      }
    }
    if {$token eq ";"} {
      statement $start $tokens
      set tokens {}
    } else {
      lappend tokens $token
    }
  }
}
if {$in_comment || [llength $tokens] > 0 || !$ended} {
  net_error $number "the netlist ends inside a comment, a statement or its module"
}

# cells, each checked once
set problems {}
dict for {name record} $instances {
  set cell [lindex $record 0]
  if {![dict exists $problems $cell]} {
    dict set problems $cell [list [cell_problem $cell] $name]
  }
}
set unusable 0
dict for {cell problem} $problems {
  lassign $problem text name
  if {$text ne ""} {
    puts "FAIL cell $cell (for example $name) $text"
    incr unusable
  }
}
if {$unusable > 0} {
  unreadable "[count $unusable "cell type"] cannot be used"
}

# nets joined by assign statements, constants kept apart
array set alias {}
proc find {net} {
  set root $net
  while {[info exists ::alias($root)]} {
    set root $::alias($root)
  }
  while {$net ne $root} {
    set next $::alias($net)
    set ::alias($net) $root
    set net $next
  }
  set root
}
foreach item $assigns {
  lassign $item left right line
  set a [find $left]
  set b [find $right]
  if {$a eq $b} continue
  if {[string match "1'b*" $a]} {
    if {[string match "1'b*" $b]} {
      net_error $line "assign joins two constants"
    }
    set alias($b) $a
  } else {
    set alias($a) $b
  }
}

# drivers and loads of every net
array set drivers {}
array set loads {}
array set pin_net {}
dict for {name kind} $ports {
  set range [dict get $declared $name]
  set bits [expr {$range eq "" ? [list $name] : [range_bits $name {*}$range]}]
  foreach bit $bits {
    set net [find $bit]
    switch -- $kind {
      input {lappend drivers($net) [list port $name]}
      output {lappend loads($net) [list port $name]}
      default {unreadable "port $name is $kind, which this check cannot trace"}
    }
  }
}
dict for {name record} $instances {
  lassign $record cell connections line
  set cell_record [dict get $cells $cell]
  dict for {pin bits} $connections {
    if {[dict exists $cell_record buses $pin]} {
      set pin_bits [range_bits $pin {*}[dict get $cell_record buses $pin]]
    } elseif {[dict exists $cell_record pins $pin]} {
      set pin_bits [list $pin]
    } else {
      net_error $line "$name has no pin $pin in $cell"
    }
    if {[llength $bits] == 0} continue
    if {[llength $bits] != [llength $pin_bits]} {
      net_error $line "$name.$pin takes [llength $pin_bits] bits, given [llength $bits]"
    }
    foreach pin_bit $pin_bits bit $bits {
      set net [find $bit]
      set pin_net($name,$pin_bit) $net
      switch -- [dict get $cell_record pins $pin_bit direction] {
        input {lappend loads($net) [list $name $pin_bit]}
        output {lappend drivers($net) [list $name $pin_bit]}
        default {net_error $line "$name.$pin_bit has no direction that this check can trace"}
      }
    }
  }
}
foreach net [array names drivers] {
  if {[llength $drivers($net)] > 1 || ([string match "1'b*" $net] && [llength $drivers($net)] > 0)} {
    unreadable "net $net has more than one driver: [join $drivers($net) {, }]"
  }
}

proc kind {name} {
  dict get $::cells [lindex [dict get $::instances $name] 0] kind
}
proc role {name pin} {
  dict get $::cells [lindex [dict get $::instances $name] 0] pins $pin role
}
proc simple {name} {
  dict get $::cells [lindex [dict get $::instances $name] 0] simple
}
proc pins_of {name direction {role ""}} {
  set result {}
  dict for {pin fields} [dict get $::cells [lindex [dict get $::instances $name] 0] pins] {
    if {[dict get $fields direction] eq $direction && ($role eq "" || [dict get $fields role] eq $role)} {
      lappend result $pin
    }
  }
  set result
}
proc driver {net} {
  if {[info exists ::drivers($net)]} {
    return [lindex $::drivers($net) 0]
  }
  return ""
}

# clock root of a net, back through buffers, inverters and clock gates: a clock port, tied, or none
array set roots {}
proc clock_root {net} {
  set path {}
  while 1 {
    if {[info exists ::roots($net)]} {
      set result $::roots($net)
      break
    }
    if {$net in $path} {
      set result [list none "a loop at $net"]
      break
    }
    lappend path $net
    if {[string match "1'b*" $net]} {
      set result [list tied $net]
      break
    }
    set from [driver $net]
    if {$from eq ""} {
      set result [list none "undriven net $net"]
      break
    }
    lassign $from name pin
    if {$name eq "port"} {
      if {$pin in $::clock_ports} {
        set result [list port $pin]
      } else {
        set result [list none "input port $pin"]
      }
      break
    }
    set kind [kind $name]
    if {$kind eq "comb" && [simple $name] ne ""} {
      set next_pin [lindex [pins_of $name input] 0]
    } elseif {$kind eq "comb" && [llength [pins_of $name input]] == 0} {
      set result [list tied "$name.$pin"]
      break
    } elseif {$kind eq "gate" && [role $name $pin] eq "gclk"} {
      set next_pin [lindex [pins_of $name input clock] 0]
    } else {
      set result [list none "$name.$pin ([lindex [dict get $::instances $name] 0])"]
      break
    }
    if {![info exists ::pin_net($name,$next_pin)]} {
      set result [list none "unconnected $name.$next_pin"]
      break
    }
    set net $::pin_net($name,$next_pin)
  }
  foreach step $path {
    set ::roots($step) $result
  }
  set result
}

# clock domain of every register, latch, clock gate and macro
array set domain {}
set tied_macro_clocks 0
dict for {name record} $instances {
  set kind [kind $name]
  if {$kind ni {register latch gate macro}} continue
  set found {}
  set tied {}
  set lost {}
  foreach pin [pins_of $name input clock] {
    if {![info exists pin_net($name,$pin)]} {
      lappend lost "$pin unconnected"
      continue
    }
    lassign [clock_root $pin_net($name,$pin)] how what
    switch -- $how {
      port {
        if {$what ni $found} {
          lappend found $what
        }
      }
      tied {lappend tied "$pin tied ($what)"}
      none {lappend lost "$pin from $what"}
    }
  }
  # an unused macro clock (the memories' BIST clock) is tied off and is no clock
  if {$kind eq "macro" && [llength $found] > 0} {
    incr tied_macro_clocks [llength $tied]
    set tied {}
  }
  set reasons [concat $lost $tied]
  if {[llength $found] > 1} {
    error_line "clock of $kind $name reaches both [join $found { and }]"
  } elseif {[llength $reasons] > 0 || [llength $found] == 0} {
    error_line "clock of $kind $name reaches no clock port: [join $reasons {, }]"
  } else {
    set domain($name) [lindex $found 0]
  }
}

puts "reset domains: $netlist_path, module $module, [count [dict size $instances]] cells"
foreach clock $clock_ports {
  set tally [dict create register 0 latch 0 gate 0 macro 0]
  foreach name [array names domain] {
    if {$domain($name) eq $clock} {
      dict incr tally [kind $name]
    }
  }
  puts [format "  %-10s %6s registers, %s latches, %s clock gates, %s macros" $clock \
    [count [dict get $tally register]] [dict get $tally latch] [dict get $tally gate] [dict get $tally macro]]
}
if {$tied_macro_clocks > 0} {
  puts "  $tied_macro_clocks tied macro clock pins, not counted as clocks"
}

# loads of a register's outputs, forward through buffers only
proc output_loads {name} {
  set result {}
  set nets {}
  foreach pin [pins_of $name output] {
    if {[info exists ::pin_net($name,$pin)]} {
      lappend nets $::pin_net($name,$pin)
    }
  }
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    if {![info exists ::loads($net)]} continue
    foreach load $::loads($net) {
      lassign $load load_name load_pin
      if {$load_name ne "port" && [simple $load_name] eq "buffer"} {
        set output [lindex [pins_of $load_name output] 0]
        if {[info exists ::pin_net($load_name,$output)]} {
          lappend nets $::pin_net($load_name,$output)
        }
      } else {
        lappend result $load
      }
    }
  }
  set result
}

# the first stage of a synchronizer drives the data pin of one register of its own clock, and nothing else
proc synchronizer_stage {name} {
  set loads [output_loads $name]
  if {[llength $loads] != 1} {
    set names [lmap load [lrange $loads 0 2] {join $load /}]
    if {[llength $loads] > 3} {
      lappend names ...
    }
    return [list 0 "its output drives [count [llength $loads] pin] ([join $names {, }])"]
  }
  lassign [lindex $loads 0] load_name load_pin
  if {$load_name eq "port"} {
    return [list 0 "its output drives port $load_pin"]
  }
  if {$load_name eq $name || [kind $load_name] ne "register" || [role $load_name $load_pin] ne "data"} {
    return [list 0 "its output drives $load_name/$load_pin"]
  }
  if {![info exists ::domain($load_name)] || $::domain($load_name) ne $::domain($name)} {
    return [list 0 "its output drives $load_name/$load_pin of another clock"]
  }
  list 1 "$load_name/$load_pin"
}

# each source's forward trace through combinational cells
foreach {key source} $sources {
  set label [dict get $source label]
  set own [dict get $source clock]
  if {[dict exists $source register]} {
    set pattern [dict get $source register]
    set matches {}
    dict for {name record} $instances {
      if {[string first $pattern $name] == 0 && ![regexp {^[A-Za-z0-9_]} [string range $name [string length $pattern] end]] \
          && [kind $name] eq "register"} {
        lappend matches $name
      }
    }
    if {[llength $matches] != 1} {
      error_line "$label: [llength $matches] registers match $pattern, one expected"
      continue
    }
    set origin [lindex $matches 0]
    set start {}
    foreach pin [pins_of $origin output] {
      if {[info exists pin_net($origin,$pin)]} {
        lappend start $pin_net($origin,$pin)
      }
    }
    if {![info exists domain($origin)] || $domain($origin) ne $own} {
      error_line "$label: register $origin is not clocked by $own"
      continue
    }
    set origin_text "register $origin"
  } else {
    set port [dict get $source port]
    if {![dict exists $ports $port] || [dict get $ports $port] ne "input" || [dict get $declared $port] ne ""} {
      error_line "$label: no scalar input port $port"
      continue
    }
    set start [list [find $port]]
    set origin_text "port $port"
  }
  if {[llength $start] == 0} {
    error_line "$label: $origin_text drives nothing"
    continue
  }

  set seen {}
  set nets $start
  set cone 0
  set endpoints {}
  set port_loads {}
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    if {[dict exists $seen $net]} continue
    dict set seen $net 1
    if {![info exists loads($net)]} continue
    foreach load $loads($net) {
      lassign $load name pin
      if {$name eq "port"} {
        lappend port_loads $pin
        continue
      }
      switch -- [kind $name] {
        comb {
          if {![dict exists $seen "cell $name"]} {
            dict set seen "cell $name" 1
            incr cone
            foreach output [pins_of $name output] {
              if {[info exists pin_net($name,$output)]} {
                lappend nets $pin_net($name,$output)
              }
            }
          }
        }
        passive {}
        default {
          lappend endpoints [list $name $pin]
        }
      }
    }
  }

  # endpoints by clock and role
  set tally {}
  set allowed {}
  foreach endpoint $endpoints {
    lassign $endpoint name pin
    set kind [kind $name]
    set role [role $name $pin]
    if {$kind eq "macro" && $role eq "data"} {
      set role "macro input"
    }
    if {![info exists domain($name)]} {
      dict incr tally "unknown clock" 1
      continue
    }
    set clock $domain($name)
    dict incr tally "$clock $role" 1
    set where "$clock $kind $name pin $pin"
    if {$role eq "clock" || $role eq "gclk"} {
      violation "$label reaches the clock of $where"
      continue
    }
    if {$clock eq $own} continue
    switch -- $role {
      clear - preset {
        violation "$label reaches $where ($role)"
      }
      default {
        if {$kind eq "register"} {
          lassign [synchronizer_stage $name] stage detail
          if {$stage} {
            lappend allowed "$name/$pin, then $detail"
            continue
          }
          violation "$label reaches $where ($role), not a synchronizer's first stage: $detail"
        } else {
          violation "$label reaches $where ($role)"
        }
      }
    }
  }
  puts "$label from $origin_text ($own): [count $cone "combinational cell"], [count [llength $endpoints] endpoint],\
    [count [llength $port_loads] "output port"]"
  foreach clock $clock_ports {
    set parts {}
    foreach role {clear preset data enable "macro input" clock} {
      if {[dict exists $tally "$clock $role"]} {
        lappend parts "[count [dict get $tally "$clock $role"]] $role"
      }
    }
    if {[llength $parts] == 0} {
      set parts none
    }
    puts [format "  %-10s %s" $clock [join $parts ", "]]
  }
  foreach stage $allowed {
    puts "  synchronizer first stage $stage"
  }
}

foreach line [concat [lsort $errors] [lsort $violations]] {
  puts $line
}
if {[llength $errors] + [llength $violations] == 0} {
  puts "reset domains: PASS"
  exit 0
}
puts "reset domains: FAIL, [count [llength $violations] violation], [count [llength $errors] error]"
exit 1
