define_corners slow fast
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIB_FILES) {
  read_liberty -corner fast $lib
}
read_db $::env(CLASS_DB)
read_sdc $::env(CLASS_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
# the tree is timed from its built stage on, the wires from their extraction at the final stage
if {[string index [file tail $::env(CLASS_DB)] 0] >= 4} {
  set_propagated_clock [all_clocks]
}
if {$::env(CLASS_SPEF) ne ""} {
  read_spef $::env(CLASS_SPEF)
} else {
  estimate_parasitics -placement
}

# class: start register or memory to end register, bit indices dropped
proc class_name {pin} {
  set inst [get_property $pin instance]
  if {$inst ne "" && [get_full_name $inst] ne "" && [get_property $inst is_memory]} {
    return [get_full_name $inst]
  }
  set name [expr {$inst ne "" && [get_full_name $inst] ne "" ? [get_full_name $inst] : [get_full_name $pin]}]
  regsub {\$_.*$} $name "" name
  regsub -all {\[[0-9]+\]} $name "" name
  return $name
}

set slack_max [expr {[info exists ::env(CLASS_SLACK_MAX)] && $::env(CLASS_SLACK_MAX) ne "" ? $::env(CLASS_SLACK_MAX) : 0.0}]
set paths [find_timing_paths -path_delay max -corner slow -group_path_count 100000 -endpoint_path_count 1 \
  -slack_max $slack_max -sort_by_slack]
set classes [dict create]
foreach path $paths {
  set key "[class_name [get_property $path startpoint]] -> [class_name [get_property $path endpoint]]"
  set slack [get_property $path slack]
  if {![dict exists $classes $key]} {
    dict set classes $key [list 0 $slack 0.0]
  }
  lassign [dict get $classes $key] count worst total
  dict set classes $key [list [incr count] [expr {min($worst, $slack)}] [expr {$total + $slack}]]
}

set rows {}
dict for {key value} $classes {
  lappend rows [list $key {*}$value]
}
set report [open $::env(CLASS_REPORT) w]
set summary [format "%s: %d endpoints under %.3f ns, WNS %.3f ns, TNS %.3f ns (slow corner, %s)" \
  [file tail $::env(CLASS_DB)] [llength $paths] $slack_max [worst_slack -max -corner slow] [total_negative_slack -max -corner slow] \
  [expr {$::env(CLASS_SPEF) ne "" ? "extracted" : "placement estimate"}]]
puts $report $summary
puts $report [format "%9s %9s %9s  %s" endpoints worst_ns total_ns class]
foreach row [lsort -real -index 2 $rows] {
  lassign $row key count worst total
  puts $report [format "%9d %9.3f %9.3f  %s" $count $worst $total $key]
}
close $report
puts $summary
