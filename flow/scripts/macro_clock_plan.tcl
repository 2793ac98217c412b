set read_target $::env(MACRO_READ_TARGET)
set plan_file $::env(MACRO_CLOCK_PLAN)

estimate_parasitics -placement

proc worst_setup {args} {
  set paths [find_timing_paths -path_delay max -corner slow -group_path_count 1 {*}$args]
  if {![llength $paths]} {
    return ""
  }
  get_property [lindex $paths 0] slack
}

proc worst_hold {args} {
  set paths [find_timing_paths -path_delay min -corner fast -group_path_count 1 {*}$args]
  if {![llength $paths]} {
    return ""
  }
  get_property [lindex $paths 0] slack
}

proc show {value} {
  if {$value eq ""} {
    return "-"
  }
  format %.3f $value
}

set plan [open $plan_file w]
puts $plan "# macro read enable address data input_hold read_hold advance"
utl::info FLW 985 "macro clock plan (ns, slow setup and fast hold at placement, ideal clocks):"
utl::info FLW 985 [format "  %-22s %7s %7s %7s %7s %7s %7s %7s" macro read enable address data in_hold rd_hold advance]
foreach cell [get_cells -hierarchical -filter "is_memory"] {
  set name [get_full_name $cell]
  set read [worst_setup -from $cell]
  set enable [worst_setup -to [get_pins -quiet "$name/A_MEN $name/A_WEN $name/A_REN"]]
  set address [worst_setup -to [get_pins -quiet $name/A_ADDR*]]
  set data [worst_setup -to [get_pins -quiet "$name/A_DIN* $name/A_BM*"]]
  set input_hold [worst_hold -to [get_pins -quiet "$name/A_*"] -from [all_registers]]
  set read_hold [worst_hold -from $cell]

  set inputs {}
  foreach slack [list $enable $address $data] {
    if {$slack ne ""} {
      lappend inputs $slack
    }
  }
  # a macro clocked d earlier gains d on its reads and loses d on the setup of its own inputs, so
  # the advance brings the reads to the target but takes at most half the room between the reads
  # and the worst input pin, whose setup comes from each pin's own table
  set advance 0.0
  if {$read ne "" && [llength $inputs]} {
    set room [expr {([tcl::mathfunc::min {*}$inputs] - $read) / 2}]
    set advance [expr {max(0.0, min($read_target - $read, $room))}]
    set advance [expr {floor($advance * 100) / 100}]
  }
  puts $plan [list $name [show $read] [show $enable] [show $address] [show $data] [show $input_hold] [show $read_hold] \
    [format %.2f $advance]]
  utl::info FLW 985 [format "  %-22s %7s %7s %7s %7s %7s %7s %7.2f" $name [show $read] [show $enable] [show $address] \
    [show $data] [show $input_hold] [show $read_hold] $advance]
}
close $plan
