set failures 0

proc check {ok text} {
  upvar #0 failures failures
  puts [format "%-4s %s" [expr {$ok ? "ok" : "FAIL"}] $text]
  if {!$ok} {
    incr failures
  }
}

# views
read_lef $::env(PLATFORM_DIR)/lef/sg13g2_tech.lef
read_lef $::env(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set sdc [file tail $::env(CHECK_SDC)]

# constraints that match nothing
# the timer only warns when a query finds no object, so its messages are caught and read
utl::redirectStringBegin
set read_error [catch {read_sdc $::env(CHECK_SDC)} message]
set messages [utl::redirectStringEnd]
puts -nonewline $messages
set unmatched [regexp -all -line {not found|no valid objects} $messages]
check [expr {!$read_error && $unmatched == 0}] \
  "$sdc reads with every object found ($unmatched unmatched[expr {$read_error ? ", error: $message" : ""}])"

# unconstrained endpoints
# an endpoint that only a set_max_delay times (the scan chain heads, whose hold is cut) is listed
# by the timer but has a setup slack, so it passes
utl::redirectStringBegin
check_setup -verbose -unconstrained_endpoints
set listing [utl::redirectStringEnd]
set untimed {}
set bounded 0
foreach line [split $listing "\n"] {
  if {![regexp {^  (\S+)$} $line -> name]} {
    continue
  }
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    set pin [get_ports -quiet $name]
  }
  set slack [expr {$pin eq "" ? "INF" : [get_property $pin slack_max]}]
  if {[string is double -strict $slack] && abs($slack) < 1e20} {
    incr bounded
  } else {
    lappend untimed $name
  }
}
set untimed [lsort $untimed]
check [expr {[llength $untimed] == 0}] \
  "$sdc leaves no endpoint untimed ([llength $untimed] untimed [lrange $untimed 0 5], $bounded timed by a maximum delay alone)"

# layout, once for all modes
if {$::env(CHECK_LAYOUT)} {
  # legal placement
  set placement_error [catch {check_placement -verbose} message]
  check [expr {!$placement_error}] "placement is legal[expr {$placement_error ? " ($message)" : ""}]"

  # macros inside the core, apart and on the manufacturing grid
  set core [$block getCoreArea]
  set grid [expr {round([[[ord::get_db] getTech] getManufacturingGrid])}]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }
  set problems {}
  foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    if {![$inst isPlaced]} {
      lappend problems "$name unplaced"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend problems "$name outside the core"
    }
    lassign [$inst getOrigin] x y
    if {$x % $grid || $y % $grid} {
      lappend problems "$name at ([expr {double($x) / $dbu}], [expr {double($y) / $dbu}]) off the grid"
    }
    foreach other $macros {
      set other_box [$other getBBox]
      if {$other ne $inst && [$box xMin] < [$other_box xMax] && [$box xMax] > [$other_box xMin] &&
          [$box yMin] < [$other_box yMax] && [$box yMax] > [$other_box yMin]} {
        lappend problems "$name overlaps [$other getName]"
      }
    }
  }
  check [expr {[llength $macros] > 0 && [llength $problems] == 0}] \
    "[llength $macros] macros placed inside the core, apart and on the [expr {double($grid) / $dbu}] um grid ([lrange $problems 0 5])"

  # supplies
  set supply {POWER VDD GROUND VSS}
  set unconnected {}
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {![dict exists $supply $type]} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getName] ne [dict get $supply $type]} {
        lappend unconnected "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  set unconnected [lsort $unconnected]
  check [expr {[llength $unconnected] == 0}] \
    "every supply pin on VDD or VSS ([llength $unconnected] off [lrange $unconnected 0 5])"
  foreach net {VDD VSS} {
    set grid_error [catch {check_power_grid -net $net} message]
    check [expr {!$grid_error}] "$net grid connected[expr {$grid_error ? " ($message)" : ""}]"
  }
}

puts [expr {$failures ? "placed check: FAIL ($failures)" : "placed check: PASS"}]
exit [expr {$failures ? 1 : 0}]
