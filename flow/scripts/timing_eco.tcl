define_corners slow fast
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIB_FILES) {
  read_liberty -corner fast $lib
}
read_db $::env(ECO_DB)
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl

# sign-off's own extraction of each corner where it is newer than the database, else the flow's
set slow_spef [glob -nocomplain $::env(ECO_SIGNOFF_SPEF)/slow*.spef]
set fast_spef [glob -nocomplain $::env(ECO_SIGNOFF_SPEF)/fast*.spef]
if {[llength $slow_spef] == 1 && [llength $fast_spef] == 1
    && [file mtime $slow_spef] > [file mtime $::env(ECO_DB)] && [file mtime $fast_spef] > [file mtime $::env(ECO_DB)]} {
  read_spef -corner slow $slow_spef
  read_spef -corner fast $fast_spef
} else {
  read_spef $::env(ECO_SPEF)
}

proc violations {} {
  set counts {}
  foreach corner {slow fast} {
    lappend counts setup_$corner [format %.3f [worst_slack -max -corner $corner]]
    lappend counts hold_$corner [format %.3f [worst_slack -min -corner $corner]]
  }
  lappend counts slew [sta::max_slew_violation_count] capacitance [sta::max_capacitance_violation_count] \
    fanout [sta::max_fanout_violation_count]
  return $counts
}

proc to_fix {counts} {
  set found 0
  dict for {name value} $counts {
    if {[string match setup_* $name] || [string match hold_* $name]} {
      set found [expr {$found || $value < 0}]
    } else {
      set found [expr {$found || $value > 0}]
    }
  }
  return $found
}

set before [violations]
utl::info FLW 960 "before the ECO: $before"
set forced [expr {[info exists ::env(ECO_FORCE)] && $::env(ECO_FORCE) eq "1"}]
if {![to_fix $before] && !$forced} {
  utl::info FLW 961 "nothing to fix, no ECO database written"
  exit 0
}

# cells and nets as routed
set block [ord::get_db_block]
set placed [dict create]
foreach inst [$block getInsts] {
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      lappend nets [[$iterm getNet] getName]
    }
  }
  dict set placed [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] $nets]
}

# repair on the routed wires: only new and resized cells may move
source $::env(FLOW_SCRIPTS)/padding.tcl
remove_fillers
global_route -start_incremental
repair_design
repair_timing -setup -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -skip_last_gasp -skip_cell_moves
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $placed $name] && [lindex [dict get $placed $name] 0] eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock]} {
    $inst setPlacementStatus PLACED
  }
}

# wires of every net whose pins were added, removed, resized or moved
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $placed $name] && [lrange [dict get $placed $name] 0 2] eq \
      [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      dict set touched [[$iterm getNet] getName] 1
    }
  }
}
dict for {name entry} $placed {
  if {[$block findInst $name] eq "NULL"} {
    foreach net [lindex $entry 3] {
      dict set touched $net 1
    }
  }
}
set rerouted 0
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net isSpecial]} {
    continue
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  incr rerouted
}
utl::info FLW 962 "$rerouted nets to route again"
global_route -end_incremental

detailed_route -output_drc $::env(ECO_REPORTS)/eco_route_drc.rpt -verbose 1
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# the final report step extracts and times the result
write_db $::env(ECO_RESULTS)/6_1_fill.odb
write_sdc $::env(ECO_RESULTS)/6_1_fill.sdc
