# Wire parasitics of the flow's estimates with each corner's capacitance scaled as the sign-off
# extracts it: the same resistance at every corner, and capacitance times LAYER_RC_SCALES (corner and
# factor pairs; the sign-off's slow extraction has 1.12 times the nominal capacitance and its fast one
# 0.88 times). The platform's values are read from its own file at run time and are the nominal ones.
# A line of that file that sets a layer's or the wires' capacitance in a form not read here stops the
# session, so that no corner keeps the nominal value unseen.
# The body runs in a lambda of its own, so that a script that sources this file keeps its variables.
apply {{} {
  set platform_rc $::env(PLATFORM_DIR)/setRC.tcl
  source $platform_rc

  set file [open $platform_rc]
  set lines [split [read $file] \n]
  close $file
  set layers {}
  set wires {}
  foreach line $lines {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} {
      continue
    }
    if {[regexp {^set_layer_rc -layer (\S+) -resistance (\S+) -capacitance (\S+)$} $line -> layer res cap]} {
      lappend layers [list $layer $res $cap]
    } elseif {[regexp {^set_wire_rc -(signal|clock) -resistance (\S+) -capacitance (\S+)$} $line -> kind res cap]} {
      lappend wires [list $kind $res $cap]
    } elseif {[regexp {^set_layer_rc -via \S+ -resistance \S+$} $line]} {
      # a via has resistance only, which no corner scales
    } else {
      error "layer_rc.tcl: line of $platform_rc not read: $line"
    }
  }
  if {[llength $layers] == 0 || [llength $wires] == 0} {
    error "layer_rc.tcl: no layer or wire values read from $platform_rc"
  }

  # a session of one corner (LAYER_RC_CORNER names which) takes that corner's factor without -corner
  set single [expr {[info exists ::env(LAYER_RC_CORNER)] ? $::env(LAYER_RC_CORNER) : ""}]
  set applied 0
  foreach {corner scale} $::env(LAYER_RC_SCALES) {
    if {$single ne "" && $corner ne $single} {
      continue
    }
    set where [expr {$single eq "" ? [list -corner $corner] : {}}]
    foreach entry $layers {
      lassign $entry layer res cap
      set_layer_rc {*}$where -layer $layer -resistance $res -capacitance [expr {$cap * $scale}]
    }
    foreach entry $wires {
      lassign $entry kind res cap
      set_wire_rc {*}$where -$kind -resistance $res -capacitance [expr {$cap * $scale}]
    }
    incr applied
    puts "layer_rc.tcl: corner $corner, capacitance of [llength $layers] layers and [llength $wires] wire kinds times $scale"
  }
  if {$single ne "" && !$applied} {
    error "layer_rc.tcl: corner $single has no factor in LAYER_RC_SCALES ($::env(LAYER_RC_SCALES))"
  }
}}
