foreach lib $::env(HOLD_LIBS) {
  read_liberty $lib
}
if {[file extension $::env(HOLD_DB)] eq ".def"} {
  foreach lef $::env(HOLD_LEFS) {
    read_lef $lef
  }
  read_def $::env(HOLD_DB)
} else {
  read_db $::env(HOLD_DB)
}
read_spef $::env(HOLD_SPEF)
set ::clock_tree_built 1
read_sdc $::env(HOLD_SDC)
set_propagated_clock [all_clocks]

# class of a hold path: input port group, or else the endpoint's port group, memory, clock gate
# enable, scan input or register unit
proc port_group {name} {
  regsub {\[[0-9]+\]$} $name "" name
  switch -glob $name {
    res_* {return "result ports"}
    pix_* {return "pixel ports"}
    ahb_* {return "AHB ports"}
    default {return $name}
  }
}

proc path_class {path} {
  set start [get_full_name [get_property $path startpoint]]
  set pin [get_property $path endpoint]
  set name [get_full_name $pin]
  if {[string first / $start] < 0 && [string first / $name] >= 0} {
    return "from [port_group $start]"
  }
  if {[string first / $name] < 0} {
    return "to [port_group $name]"
  }
  set inst [$pin instance]
  set cell [get_full_name $inst]
  set pin_name [string range $name [expr {[string last / $name] + 1}] end]
  set parts [split $cell .]
  set unit [lindex $parts 0]
  if {$unit eq "u_cop" && [regexp {^(u_[a-z0-9_]+|g_lane)} [lindex $parts 1] -> sub]} {
    set unit u_cop.$sub
  }
  if {[get_property $inst is_memory]} {
    return "memory $unit"
  }
  if {[string match *lgcp* [get_property $inst ref_name]]} {
    return "clock gate enables"
  }
  switch -- $pin_name {
    SCD - SCE {return "scan inputs"}
    RESET_B {return "reset removal $unit"}
    default {return "registers $unit"}
  }
}

set limits [expr {[info exists ::env(HOLD_LIMITS)] ? $::env(HOLD_LIMITS) : "0.1 0.05 0"}]
set paths [find_timing_paths -path_delay min -group_path_count 1000000 -endpoint_path_count 1 \
  -slack_max 1000 -sort_by_slack]
set classes [dict create]
set seen [dict create]
set listing [expr {[info exists ::env(HOLD_ENDPOINTS)] && $::env(HOLD_ENDPOINTS) ne ""}]
if {$listing} {
  set endpoints [open $::env(HOLD_ENDPOINTS) w]
}
foreach path $paths {
  set endpoint [get_property $path endpoint]
  set name [get_full_name $endpoint]
  if {[dict exists $seen $name]} {
    continue
  }
  dict set seen $name 1
  set key [path_class $path]
  set slack [get_property $path slack]
  if {$listing} {
    puts $endpoints [format "%.4f %-28s %s" $slack $key $name]
  }
  if {![dict exists $classes $key]} {
    dict set classes $key [list 0 $slack $name {*}[lrepeat [llength $limits] 0]]
  }
  set entry [dict get $classes $key]
  lset entry 0 [expr {[lindex $entry 0] + 1}]
  if {$slack < [lindex $entry 1]} {
    lset entry 1 $slack
    lset entry 2 $name
  }
  set column 3
  foreach limit $limits {
    if {$slack < $limit} {
      lset entry $column [expr {[lindex $entry $column] + 1}]
    }
    incr column
  }
  dict set classes $key $entry
}
if {$listing} {
  close $endpoints
}

set report [open $::env(HOLD_REPORT) w]
set layout [file join [file tail [file dirname $::env(HOLD_DB)]] [file tail $::env(HOLD_DB)]]
puts $report "# $layout, [file tail $::env(HOLD_SDC)], [file tail $::env(HOLD_SPEF)]: worst hold [format %.4f [worst_slack -min]] ns, [dict size $seen] endpoints"
puts $report [format "%-28s %9s %9s %s  %s" class endpoints worst_ns [join [lmap limit $limits {format "%7s" "<$limit"}]] worst_endpoint]
set rows [lmap key [dict keys $classes] {list $key {*}[dict get $classes $key]}]
foreach row [lsort -real -index 2 $rows] {
  set counts [lmap value [lrange $row 4 end] {format %7d $value}]
  puts $report [format "%-28s %9d %9.4f %s  %s" [lindex $row 0] [lindex $row 1] [lindex $row 2] [join $counts] [lindex $row 3]]
}

# cells that the earlier database lacks, by the class of the worst hold path through each; with
# HOLD_ADDED_PATTERN in place of a list, the cells whose names match it (the flow's hold buffers)
set block [ord::get_db_block]
set by_pattern [expr {[info exists ::env(HOLD_ADDED_PATTERN)] && $::env(HOLD_ADDED_PATTERN) ne ""}]
if {$by_pattern || ([info exists ::env(HOLD_BASE_LIST)] && $::env(HOLD_BASE_LIST) ne "")} {
  set earlier [dict create]
  if {$by_pattern} {
    foreach inst [$block getInsts] {
      if {![regexp "^(?:$::env(HOLD_ADDED_PATTERN))\$" [$inst getName]]} {
        dict set earlier [$inst getName] 1
      }
    }
    set base_name "whose names match $::env(HOLD_ADDED_PATTERN)"
  } else {
    set file [open $::env(HOLD_BASE_LIST)]
    foreach name [split [read -nonewline $file] \n] {
      dict set earlier $name 1
    }
    close $file
    set base_name "not in [file tail $::env(HOLD_BASE_LIST)]"
  }
  set dbu [$block getDbUnitsPerMicron]
  set added [dict create]
  set cells_file [open $::env(HOLD_REPORT).added w]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $earlier $name]} {
      continue
    }
    set master [$inst getMaster]
    if {[$master getType] ne "CORE"} {
      continue
    }
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    set output [get_pins -quiet -of_objects [get_cells $name] -filter "direction == output"]
    set worst ""
    if {[llength $output]} {
      foreach path [find_timing_paths -path_delay min -through $output -group_path_count 1 -endpoint_path_count 1] {
        if {$worst eq "" || [get_property $path slack] < [get_property $worst slack]} {
          set worst $path
        }
      }
    }
    if {$worst eq ""} {
      set key "no timed path"
      set endpoint -
      set slack -
    } else {
      set key [path_class $worst]
      set endpoint [get_full_name [get_property $worst endpoint]]
      set slack [format %.4f [get_property $worst slack]]
    }
    puts $cells_file [format "%-12s %-24s %8.2f %9s  %-28s %s" $name [$master getName] $area $slack $key $endpoint]
    if {![dict exists $added $key]} {
      dict set added $key {0 0.0}
    }
    lassign [dict get $added $key] count total
    dict set added $key [list [incr count] [expr {$total + $area}]]
  }
  close $cells_file
  set count 0
  set total 0.0
  puts $report "\n# cells $base_name, fill cells aside, by the class of the worst hold path through each"
  puts $report [format "%-28s %9s %11s" class cells area_um2]
  set rows [lmap key [dict keys $added] {list $key {*}[dict get $added $key]}]
  foreach row [lsort -integer -decreasing -index 1 $rows] {
    lassign $row key cells area
    puts $report [format "%-28s %9d %11.1f" $key $cells $area]
    incr count $cells
    set total [expr {$total + $area}]
  }
  puts $report [format "%-28s %9d %11.1f" total $count $total]
}

if {[info exists ::env(HOLD_LIST_OUT)] && $::env(HOLD_LIST_OUT) ne ""} {
  set file [open $::env(HOLD_LIST_OUT) w]
  foreach inst [$block getInsts] {
    puts $file [$inst getName]
  }
  close $file
}
close $report
