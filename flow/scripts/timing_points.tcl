# arrival and slack at the pins that a metal-only change reaches, at one corner. Setup at the slow
# corner and hold at the fast corner, each in a session of its own
foreach lib $::env(POINTS_LIBS) {
  read_liberty $lib
}
read_db $::env(POINTS_DB)
read_sdc $::env(POINTS_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(POINTS_SPEF)

set delay [expr {$::env(POINTS_CHECK) eq "setup" ? "max" : "min"}]
set report [open $::env(POINTS_REPORT) w]
puts $report [format "%-44s %9s %9s" "pin ($::env(POINTS_CHECK), $::env(POINTS_CORNER))" arrival slack]
foreach name $::env(POINTS_PINS) {
  set pin [get_pins $name]
  set arrival [expr {$delay eq "max" ? [get_property $pin arrival_max_rise] : [get_property $pin arrival_min_rise]}]
  set arrival_fall [expr {$delay eq "max" ? [get_property $pin arrival_max_fall] : [get_property $pin arrival_min_fall]}]
  # a clock pin's rising edge; a data pin's worse edge
  if {[get_property $pin direction] ne "input" || ![string match */CLK $name]} {
    set arrival [expr {$delay eq "max" ? max($arrival, $arrival_fall) : min($arrival, $arrival_fall)}]
  }
  set slack [expr {$delay eq "max" ? [get_property $pin slack_max] : [get_property $pin slack_min]}]
  puts $report [format "%-44s %9.3f %9.3f" $name $arrival $slack]
}
close $report
