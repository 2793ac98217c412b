# tclsh eco_cones.tcl OLD_NETLIST NEW_NETLIST CELL_LIBERTY CHANGED_LIST PATCH_OUT CELL_LEF...
# Compares the routed netlist of the old layout with the synthesized netlist of the new RTL and
# writes the functional ECO's patch: the
# fan-in cones of the listed registers and outputs, cut where a net of the new netlist computes
# what a net of the old one does. Synthesis restructures logic far from the change, so nets are
# paired by function: every net is simulated on random patterns of the registers, macro outputs
# and inputs, which both netlists share by name, and each pair that the patch uses is proved
# equal by an SMT solver on both cones. Random patterns alone missed registers whose change
# shows only on one bus address.
lassign $argv old_file new_file liberty list_file patch_file
set lef_files [lrange $argv 5 end]
set solver z3
interp recursionlimit {} 100000
set width 2048
set mask [expr {(1 << $width) - 1}]

# cell functions from Liberty, as Tcl procs on bit vectors
set functions [dict create]
set fh [open $liberty]
set cell ""
set pin ""
while {[gets $fh line] >= 0} {
  if {[regexp {^\s*cell\s*\(\s*"?([^")]+)"?\s*\)} $line -> cell]} continue
  if {[regexp {^\s*pin\s*\(\s*"?([^")]+)"?\s*\)} $line -> pin]} continue
  if {[regexp {^\s*function\s*:\s*"([^"]+)"} $line -> function]} {
    dict set functions $cell $pin $function
  }
}
close $fh

proc gate_proc {master pin} {
  set name "gate:$master:$pin"
  if {[info commands $name] ne ""} { return $name }
  set function [dict get $::functions $master $pin]
  set inputs [lsort -unique [regexp -all -inline {[A-Za-z_][A-Za-z0-9_]*} $function]]
  set code [string map {* & + | ! ~} $function]
  foreach input $inputs {
    regsub -all "\\m$input\\M" $code "\$$input" code
  }
  proc $name $inputs "expr {($code) & \$::mask}"
  return $name
}

# random patterns of a leaf, the same in both netlists
proc pattern {name} {
  set state [expr {[zlib crc32 $name] * 2654435761 + 1}]
  set value 0
  for {set i 0} {$i < $::width / 32} {incr i} {
    set state [expr {($state * 6364136223846793005 + 1442695040888963407) & 0xFFFFFFFFFFFFFFFF}]
    set value [expr {($value << 32) | ($state >> 32)}]
  }
  return $value
}

# pin directions of the standard cells and macros
set outputs [dict create]
foreach lef $lef_files {
  set fh [open $lef]
  set macro ""
  set pin ""
  while {[gets $fh line] >= 0} {
    set words [regexp -all -inline {\S+} $line]
    switch -- [lindex $words 0] {
      MACRO { set macro [lindex $words 1] }
      PIN { set pin [lindex $words 1] }
      DIRECTION {
        if {[lindex $words 1] eq "OUTPUT"} {
          dict set outputs $macro $pin 1
        }
      }
    }
  }
  close $fh
}

proc is_output {master pin} {
  regsub {\[\d+\]$} $pin {} base
  expr {[dict exists $::outputs $master $pin] || [dict exists $::outputs $master $base]}
}

# sequential cells, clock gates and macros are the cones' leaves
proc kind {master} {
  if {[regexp {^sg13g2_(s?dfrbp|dll|dlh|slgcp|lgcp)} $master]} { return seq }
  if {[regexp {^sg13g2_tiehi} $master]} { return one }
  if {[regexp {^sg13g2_tielo} $master]} { return zero }
  if {[regexp {^sg13g2_} $master]} { return comb }
  return seq
}

# register names lose the synthesis suffix that tells the flop's type
proc base_name {name} {
  regsub {\$_[A-Z0-9_]+_$} $name {} name
  return $name
}

# netlist: instances {name {master pins}}, drivers {net {inst pin}}, loads {net {{inst pin}...}}
proc read_netlist {file} {
  set fh [open $file]
  set text [read $fh]
  close $fh
  regsub -all {/\*.*?\*/} $text {} text
  set net(inputs) {}
  set net(outputs) {}
  set insts [dict create]
  set drivers [dict create]
  set loads [dict create]
  set ports_in {}
  set ports_out {}
  foreach statement [split $text ";"] {
    set statement [string trim $statement]
    if {[regexp {^(input|output)\s+(\[(\d+):(\d+)\]\s+)?(\S+)$} $statement -> dir range high low name]} {
      set names {}
      if {$range eq ""} {
        lappend names $name
      } else {
        for {set i [expr {min($high, $low)}]} {$i <= max($high, $low)} {incr i} { lappend names "$name\[$i\]" }
      }
      if {$dir eq "input"} { lappend ports_in {*}$names } else { lappend ports_out {*}$names }
      continue
    }
    if {![regexp {^(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$} $statement -> master name body]} {
      continue
    }
    if {$master in {module wire input output endmodule assign}} continue
    set name [string trimleft $name "\\"]
    set pins {}
    foreach {- pin conn} [regexp -all -inline {\.(\w+)\s*\(\s*((?:\{[^\}]*\})|(?:\\\S+\s*)|(?:[^\)]*))\s*\)} $body] {
      set conn [string trim $conn]
      if {[string index $conn 0] eq "\{"} {
        set bits [lmap bit [split [string range $conn 1 end-1] ","] { string trimleft [string trim $bit] "\\" }]
        set width [llength $bits]
        for {set i 0} {$i < $width} {incr i} {
          lappend pins "$pin\[[expr {$width - 1 - $i}]\]" [lindex $bits $i]
        }
      } elseif {$conn ne ""} {
        lappend pins $pin [string trimleft $conn "\\"]
      }
    }
    dict set insts $name [list $master $pins]
    foreach {pin netname} $pins {
      if {[is_output $master $pin]} {
        dict set drivers $netname [list $name $pin]
      } else {
        dict lappend loads $netname [list $name $pin]
      }
    }
  }
  foreach port $ports_in { dict set drivers $port [list "" $port] }
  return [list $insts $drivers $loads $ports_in $ports_out]
}

# simulated value of a net on the shared patterns
proc signature {which netname} {
  upvar #0 sig_$which memo
  if {[info exists memo($netname)]} { return $memo($netname) }
  upvar #0 net_$which netlist
  lassign $netlist insts drivers
  if {![dict exists $drivers $netname]} {
    set value 0
  } else {
    lassign [dict get $drivers $netname] inst pin
    if {$inst eq ""} {
      set value [pattern "port $pin"]
    } else {
      lassign [dict get $insts $inst] master pins
      switch [kind $master] {
        seq { set value [pattern "leaf [base_name $inst] $pin"] }
        one { set value $::mask }
        zero { set value 0 }
        default {
          set command [gate_proc $master $pin]
          set arguments {}
          foreach argument [info args $command] {
            set index [lsearch -exact $pins $argument]
            if {$index < 0 || $index % 2} { error "$inst: no net on $argument" }
            lappend arguments [signature $which [lindex $pins $index+1]]
          }
          set value [$command {*}$arguments]
        }
      }
    }
  }
  set memo($netname) $value
  return $value
}

set net_old [read_netlist $old_file]
set net_new [read_netlist $new_file]
lassign $net_old old_insts old_drivers old_loads old_in old_out
lassign $net_new new_insts new_drivers new_loads new_in new_out
if {[lsort $old_in] ne [lsort $new_in] || [lsort $old_out] ne [lsort $new_out]} {
  error "the netlists have different ports"
}

# leaves of the old netlist by base name
set old_leaves [dict create]
dict for {name entry} $old_insts {
  if {[kind [lindex $entry 0]] eq "seq"} { dict set old_leaves [base_name $name] $name }
}

# endpoints: inputs of leaves, and output ports
proc endpoint_signatures {which insts outs} {
  set found [dict create]
  dict for {name entry} $insts {
    lassign $entry master pins
    if {[kind $master] ne "seq"} continue
    foreach {pin netname} $pins {
      if {![is_output $master $pin]} { dict set found [list [base_name $name] $pin] [list [signature $which $netname] $netname] }
    }
  }
  foreach port $outs { dict set found [list "" $port] [list [signature $which $port] $port] }
  return $found
}
set old_ends [endpoint_signatures old $old_insts $old_out]
set new_ends [endpoint_signatures new $new_insts $new_out]

# registers and outputs that the change reaches, by base name, from the ECO's list
set listed {}
set ignored {}
set fh [open $list_file]
while {[gets $fh line] >= 0} {
  set line [string trim [regsub {#.*} $line {}]]
  if {[string index $line 0] eq "!"} {
    lappend ignored [string range $line 1 end]
  } elseif {$line ne ""} {
    lappend listed $line
  }
}
close $fh
proc is_ignored {name} {
  foreach pattern $::ignored {
    if {[string match $pattern $name]} { return 1 }
  }
  return 0
}
proc is_listed {name} {
  foreach pattern $::listed {
    if {[string match $pattern $name]} { return 1 }
  }
  return 0
}

# Liberty function to an SMT term
proc smt_function {function arguments} {
  set ::tokens [regexp -all -inline {[A-Za-z_][A-Za-z0-9_]*|[!*&+|^()]|\S} $function]
  set ::position 0
  set ::arguments $arguments
  set term [smt_or]
  if {$::position != [llength $::tokens]} { error "unparsed function: $function" }
  return $term
}
proc smt_token {} { lindex $::tokens $::position }
proc smt_or {} {
  set terms [list [smt_xor]]
  while {[smt_token] in {+ |}} { incr ::position; lappend terms [smt_xor] }
  expr {[llength $terms] > 1 ? "(or [join $terms]) " : [lindex $terms 0]}
}
proc smt_xor {} {
  set term [smt_and]
  while {[smt_token] eq "^"} { incr ::position; set term "(xor $term [smt_and])" }
  return $term
}
proc smt_and {} {
  set terms [list [smt_unary]]
  while {[smt_token] in {* &}} { incr ::position; lappend terms [smt_unary] }
  expr {[llength $terms] > 1 ? "(and [join $terms])" : [lindex $terms 0]}
}
proc smt_unary {} {
  set token [smt_token]
  incr ::position
  if {$token eq "!"} { return "(not [smt_unary])" }
  if {$token eq "("} {
    set term [smt_or]
    if {[smt_token] ne ")"} { error "unbalanced function" }
    incr ::position
    return $term
  }
  if {![dict exists $::arguments $token]} { error "unknown pin $token" }
  return [dict get $::arguments $token]
}

# SMT definitions of a net's cone, leaves declared, in order
proc smt_cone {which netname definitions leaves} {
  upvar $definitions defined $leaves declared
  set symbol "|$which:$netname|"
  if {[dict exists $defined $symbol]} { return $symbol }
  upvar #0 net_$which netlist
  lassign $netlist insts drivers
  if {[dict size $defined] > 20000} { error "cone too large" }
  if {![dict exists $drivers $netname]} {
    set term false
  } else {
    lassign [dict get $drivers $netname] inst pin
    if {$inst eq ""} {
      set leaf "|port $pin|"
      dict set declared $leaf 1
      set term $leaf
    } else {
      lassign [dict get $insts $inst] master pins
      switch [kind $master] {
        seq {
          set leaf "|leaf [base_name $inst] $pin|"
          dict set declared $leaf 1
          set term $leaf
        }
        one { set term true }
        zero { set term false }
        default {
          set arguments {}
          foreach {p n} $pins {
            if {![is_output $master $p]} { dict set arguments $p [smt_cone $which $n defined declared] }
          }
          set term [smt_function [dict get $::functions $master $pin] $arguments]
        }
      }
    }
  }
  dict set defined $symbol $term
  return $symbol
}

# 1 where the solver proves the two nets equal
set proofs 0
proc proved_equal {new_net old_net} {
  set defined [dict create]
  set declared [dict create]
  if {[catch {
    set a [smt_cone new $new_net defined declared]
    set b [smt_cone old $old_net defined declared]
  }]} {
    return 0
  }
  solve $defined $declared $a $b
}

# 1 where the solver finds no pattern on which the two terms differ; every net is a constant
# bound by an equation, so that definitions may come in any order
proc solve {defined declared a b} {
  set text ""
  foreach leaf [dict keys $declared] { append text "(declare-const $leaf Bool)\n" }
  dict for {symbol term} $defined { append text "(declare-const $symbol Bool)\n" }
  dict for {symbol term} $defined { append text "(assert (= $symbol $term))\n" }
  append text "(assert (not (= $a $b)))\n(check-sat)\n"
  set file [file join $::work_dir query.smt2]
  set fh [open $file w]
  puts -nonewline $fh $text
  close $fh
  incr ::proofs
  if {[catch {exec $::solver -T:60 -smt2 $file} answer]} { return 0 }
  expr {[string trim $answer] eq "unsat"}
}
set work_dir [file dirname [file normalize $patch_file]]

proc lookup {table key} {
  if {[dict exists $table $key]} { return [dict get $table $key] }
  return {}
}

# every old net by simulated value, a few of each
set old_by_value [dict create]
dict for {netname -} $old_drivers {
  set value [signature old $netname]
  if {[llength [lookup $old_by_value $value]] < 4} { dict lappend old_by_value $value $netname }
}

# an old net that computes what the new one does
proc old_equal {netname} {
  if {[info exists ::old_equal($netname)]} { return $::old_equal($netname) }
  set ::old_equal($netname) [find_old_equal $netname]
}
proc find_old_equal {netname} {
  set value [signature new $netname]
  foreach old_net [lookup $::old_by_value $value] {
    if {[proved_equal $netname $old_net]} {
      lassign [dict get $::old_drivers $old_net] inst pin
      if {$inst eq ""} { return [list old $old_net port $pin] }
      return [list old $old_net $inst $pin]
    }
  }
  return ""
}

set new_cells [dict create]
proc copy_cone {netname} {
  set reference [old_equal $netname]
  if {$reference ne ""} { return $reference }
  lassign [dict get $::new_drivers $netname] inst pin
  lassign [dict get $::new_insts $inst] master pins
  if {[kind $master] eq "seq" && [dict exists $::old_leaves [base_name $inst]]} {
    error "$netname: the old register [base_name $inst] computes something else"
  }
  if {![dict exists $::new_cells $inst]} {
    dict set ::new_cells $inst {}
    set conns {}
    foreach {p n} $pins {
      if {[is_output $master $p]} { lappend conns $p [list new $n] } else { lappend conns $p [copy_cone $n] }
    }
    dict set ::new_cells $inst [list $master $conns]
    if {[dict size $::new_cells] > 2000} { error "the patch passed 2000 cells" }
  }
  return [list new $netname]
}

# where a new gate matches the old gate at the same place, with an output read only there, the
# old gate is kept and only its differing inputs are rewired, as a hand ECO would do
set rewired [dict create]
set modified [dict create]
proc old_loads {netname} {
  expr {[dict exists $::old_loads $netname] ? [llength [dict get $::old_loads $netname]] : 0}
}
proc fix {new_net old_net} {
  set reference [old_equal $new_net]
  if {$reference ne ""} { return $reference }
  if {$old_net eq "" || ![dict exists $::new_drivers $new_net] || ![dict exists $::old_drivers $old_net]} {
    return [copy_cone $new_net]
  }
  lassign [dict get $::new_drivers $new_net] new_inst new_pin
  lassign [dict get $::old_drivers $old_net] old_inst old_pin
  if {$new_inst eq "" || $old_inst eq "" || [old_loads $old_net] != 1 || $new_pin ne $old_pin} {
    return [copy_cone $new_net]
  }
  lassign [dict get $::new_insts $new_inst] new_master new_pins
  lassign [dict get $::old_insts $old_inst] old_master old_pins
  if {$new_master ne $old_master || [kind $new_master] ne "comb" || [dict exists $::modified $old_net]} {
    return [copy_cone $new_net]
  }
  dict set ::modified $old_net 1
  foreach {pin netname} $new_pins {
    if {[is_output $new_master $pin]} continue
    set old_input [dict get $old_pins $pin]
    set reference [fix $netname $old_input]
    if {[lindex $reference 0] ne "old" || [lindex $reference 1] ne $old_input} {
      dict set ::rewired [list $old_inst $pin] $reference
    }
  }
  lassign [dict get $::old_drivers $old_net] inst pin
  return [list old $old_net $inst $pin]
}

# Where one old net, given a new function, makes every register that it reaches right, only
# its readers are rewired, to a copy of the new netlist's net of that function: a hand ECO of a
# write enable. The old cone of each changed register is searched a few gates deep.
set max_fanout_ends 64
proc comb_outputs {inst} {
  lassign [dict get $::old_insts $inst] master pins
  set outputs {}
  if {[kind $master] ne "comb"} { return {} }
  foreach {pin netname} $pins {
    if {[is_output $master $pin]} { lappend outputs $netname }
  }
  return $outputs
}

# endpoints that an old net reaches, and the nets on the way
proc fanout_of {netname} {
  set nets [dict create $netname 1]
  set ends [dict create]
  set pending [list $netname]
  while {[llength $pending]} {
    set pending [lassign $pending current]
    if {[lsearch -exact $::old_out $current] >= 0} { dict set ends [list "" $current] $current }
    foreach load [lookup $::old_loads $current] {
      lassign $load inst pin
      lassign [dict get $::old_insts $inst] master
      if {[kind $master] eq "comb"} {
        foreach output [comb_outputs $inst] {
          if {![dict exists $nets $output]} {
            dict set nets $output 1
            lappend pending $output
          }
        }
      } elseif {[kind $master] eq "seq"} {
        dict set ends [list [base_name $inst] $pin] $current
      }
      if {[dict size $ends] > $::max_fanout_ends} { return [list $nets $ends] }
    }
  }
  return [list $nets $ends]
}

# the old net's value with one net inside its cone forced
proc forced_value {netname forced value affected} {
  upvar $affected on_path
  set memo [dict create $forced $value]
  forced_eval $netname memo on_path
}
proc forced_eval {netname memo_name affected} {
  upvar $memo_name memo $affected on_path
  if {[dict exists $memo $netname]} { return [dict get $memo $netname] }
  if {![dict exists $on_path $netname]} { return [signature old $netname] }
  lassign [dict get $::old_drivers $netname] inst pin
  lassign [dict get $::old_insts $inst] master pins
  set command [gate_proc $master $pin]
  set arguments {}
  foreach argument [info args $command] {
    set index [lsearch -exact $pins $argument]
    lappend arguments [forced_eval [lindex $pins $index+1] memo on_path]
  }
  set value [$command {*}$arguments]
  dict set memo $netname $value
  return $value
}

# old nets a few gates back from a register pin
proc near_cone {netname depth} {
  set found {}
  set level [list $netname]
  set seen [dict create]
  for {set i 0} {$i < $depth} {incr i} {
    set next {}
    foreach current $level {
      if {[dict exists $seen $current] || ![dict exists $::old_drivers $current]} continue
      dict set seen $current 1
      lassign [dict get $::old_drivers $current] inst pin
      if {$inst eq ""} continue
      lassign [dict get $::old_insts $inst] master pins
      if {[kind $master] ne "comb"} continue
      lappend found $current
      foreach {p n} $pins {
        if {![is_output $master $p]} { lappend next $n }
      }
    }
    set level $next
  }
  return $found
}

# new nets a few gates back from a register pin
proc new_near_cone {netname depth} {
  set found {}
  set level [list $netname]
  set seen [dict create]
  for {set i 0} {$i < $depth} {incr i} {
    set next {}
    foreach current $level {
      if {[dict exists $seen $current] || ![dict exists $::new_drivers $current]} continue
      dict set seen $current 1
      lappend found $current
      lassign [dict get $::new_drivers $current] inst pin
      if {$inst eq ""} continue
      lassign [dict get $::new_insts $inst] master pins
      if {[kind $master] ne "comb"} continue
      foreach {p n} $pins {
        if {![is_output $master $p]} { lappend next $n }
      }
    }
    set level $next
  }
  return $found
}

# the ways an old net may take a new function: a new net as it is or inverted, or the old net
# gated by a new net through one two-input cell
set compositions {
  net {}
  inverted {}
  and {sg13g2_and2_1 A old B new X}
  or {sg13g2_or2_1 A old B new X}
  and_not {sg13g2_nor2b_1 B_N old A new Y}
  or_not {sg13g2_nand2b_1 A_N old B new Y}
}
proc composed {mode old new} {
  switch $mode {
    net { return $new }
    inverted { return [expr {~$new & $::mask}] }
    and { return [expr {$old & $new}] }
    or { return [expr {$old | $new}] }
    and_not { return [expr {$old & ~$new & $::mask}] }
    or_not { return [expr {($old | ~$new) & $::mask}] }
  }
}
proc composed_term {mode old new} {
  switch $mode {
    net { return $new }
    inverted { return "(not $new)" }
    and { return "(and $old $new)" }
    or { return "(or $old $new)" }
    and_not { return "(and $old (not $new))" }
    or_not { return "(or $old (not $new))" }
  }
}

# proof that an old endpoint net, with one old net given its new function, is the new endpoint net
proc proved_with_replacement {new_end old_end old_net new_net mode} {
  set defined [dict create]
  set declared [dict create]
  if {[catch {
    set replacement [smt_cone new $new_net defined declared]
    set original [smt_cone old $old_net defined declared]
    dict set defined "|was:$old_net|" [dict get $defined $original]
    dict set defined $original [composed_term $mode "|was:$old_net|" $replacement]
    set a [smt_cone new $new_end defined declared]
    set b [smt_cone old $old_end defined declared]
  }]} {
    return 0
  }
  solve $defined $declared $a $b
}

set replaced [dict create]
set resolved [dict create]
proc try_replacement {end new_end old_end} {
  set target [signature new $new_end]
  # the old net that reaches the most registers first, which is where the enable is
  set ranked {}
  foreach candidate [near_cone $old_end 4] {
    if {[dict exists $::replaced $candidate]} continue
    set fanout [fanout_of $candidate]
    set count [dict size [lindex $fanout 1]]
    if {$count > $::max_fanout_ends} continue
    lappend ranked [list $count $candidate $fanout]
  }
  set new_nets [new_near_cone $new_end 8]
  foreach entry [lsort -integer -decreasing -index 0 $ranked] {
    lassign $entry count candidate fanout
    lassign $fanout on_path ends
    set low [forced_value $old_end $candidate 0 on_path]
    set high [forced_value $old_end $candidate $::mask on_path]
    set care [expr {$low ^ $high}]
    if {(($low ^ $target) & ~$care & $::mask) != 0} continue
    set wanted [expr {($target ^ $low) & $care}]
    set original [signature old $candidate]
    foreach {mode cell} $::compositions {
      foreach new_net $new_nets {
        set value [composed $mode $original [signature new $new_net]]
        if {(($value ^ $wanted) & $care) != 0} continue
        if {[replacement_holds $candidate $value $mode $new_net $on_path $ends]} {
          dict set ::replaced $candidate [list $new_net $mode]
          dict for {other -} $ends { dict set ::resolved $other $candidate }
          return 1
        }
      }
    }
  }
  return 0
}

# every endpoint that the old net reaches must come out right, by simulation and by proof
proc replacement_holds {candidate value mode new_net on_path ends} {
  dict for {other -} $ends {
    if {![dict exists $::new_ends $other] || ![dict exists $::old_ends $other]} { return 0 }
    set other_old [lindex [dict get $::old_ends $other] 1]
    set other_new [lindex [dict get $::new_ends $other] 1]
    if {[forced_value $other_old $candidate $value on_path] != [signature new $other_new]} { return 0 }
  }
  dict for {other -} $ends {
    set other_old [lindex [dict get $::old_ends $other] 1]
    set other_new [lindex [dict get $::new_ends $other] 1]
    if {![proved_with_replacement $other_new $other_old $candidate $new_net $mode]} { return 0 }
  }
  return 1
}

# an old net changed in place is read only where it was, so no reference may name it
proc check_reference {reference} {
  if {[lindex $reference 0] eq "old" && [dict exists $::modified [lindex $reference 1]]} {
    error "the patch reads [lindex $reference 1], which it changes in place"
  }
}

set out [open $patch_file w]
puts $out "# functional ECO patch, written by flow/scripts/eco_cones.tcl"
puts $out "# old [file tail $old_file], new [file tail $new_file]"
# first pass: replacements of old nets for the changed registers
dict for {end entry} $new_ends {
  lassign $entry value netname
  lassign $end leaf pin
  set name [expr {$leaf eq "" ? $pin : $leaf}]
  if {[is_ignored $name] || ![is_listed $name] || ![dict exists $old_ends $end] || [dict exists $resolved $end]} continue
  if {[lindex [dict get $old_ends $end] 0] == $value} continue
  try_replacement $end $netname [lindex [dict get $old_ends $end] 1]
}
dict for {candidate entry} $replaced {
  lassign $entry new_net mode
  set loads [lookup $old_loads $candidate]
  set reference [copy_cone $new_net]
  if {$mode ne "net"} {
    set gate "_gate[dict size $new_cells]_"
    if {$mode eq "inverted"} {
      set connections [list A $reference]
      set master sg13g2_inv_1
      set output Y
    } else {
      lassign [dict get $compositions $mode] master old_pin - new_pin - output
      lassign [dict get $old_drivers $candidate] driver driver_pin
      set connections [list $old_pin [list old $candidate $driver $driver_pin] $new_pin $reference]
    }
    lappend connections $output [list new "${gate}y"]
    dict set new_cells $gate [list $master $connections]
    set reference [list new "${gate}y"]
  }
  foreach load $loads {
    dict set rewired $load $reference
  }
}

set changed 0
set unlisted {}
dict for {end entry} $new_ends {
  lassign $entry value netname
  lassign $end leaf pin
  set name [expr {$leaf eq "" ? $pin : $leaf}]
  set same_value [expr {[dict exists $old_ends $end] && [lindex [dict get $old_ends $end] 0] == $value}]
  if {[is_ignored $name]} continue
  if {![is_listed $name]} {
    if {!$same_value} { lappend unlisted "$name $pin" }
    continue
  }
  if {$leaf ne "" && ![dict exists $old_leaves $leaf]} continue
  if {[dict exists $resolved $end]} {
    incr changed
    continue
  }
  if {$same_value && [proved_equal $netname [lindex [dict get $old_ends $end] 1]]} continue
  set old_end [expr {[dict exists $old_ends $end] ? [lindex [dict get $old_ends $end] 1] : ""}]
  set reference [fix $netname $old_end]
  if {[lindex $reference 0] eq "old" && [lindex $reference 1] eq $old_end} {
    incr changed
    continue
  }
  check_reference $reference
  if {$leaf eq ""} {
    puts $out [list port $pin $reference]
  } else {
    puts $out [list pin [dict get $old_leaves $leaf] $pin $reference]
  }
  incr changed
}
if {[llength $unlisted]} {
  error "changed but not in the list: [lrange $unlisted 0 9]"
}
dict for {key reference} $rewired {
  check_reference $reference
  puts $out [list rewire {*}$key $reference]
}
dict for {name entry} $new_cells {
  foreach {pin reference} [lindex $entry 1] { check_reference $reference }
}
dict for {name entry} $new_cells {
  lassign $entry master conns
  set tag [expr {[kind $master] eq "seq" ? "register" : "cell"}]
  puts $out [list $tag $name $master $conns]
}
set new_leaves [dict create]
dict for {name entry} $new_insts {
  if {[kind [lindex $entry 0]] eq "seq"} { dict set new_leaves [base_name $name] 1 }
}
set removed 0
dict for {leaf name} $old_leaves {
  if {![dict exists $new_leaves $leaf] && [regexp {^sg13g2_s?dfrbp} [lindex [dict get $old_insts $name] 0]]} {
    puts $out [list removed $name]
    incr removed
  }
}
close $out
puts "eco cones: $changed endpoints changed, [dict size $replaced] old nets replaced, [dict size $new_cells] cells to add, [dict size $rewired] pins rewired, $removed leaves removed, $proofs proofs"
