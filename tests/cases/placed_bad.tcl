# an unclocked flop, a constraint on a missing port, a macro off the grid on top of another and a cell
# without ground, planted into a copy of a placed DEF and its constraints
read_lef $::env(PLATFORM_DIR)/lef/sg13g2_tech.lef
read_lef $::env(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(GOOD_DEF)
set block [ord::get_db_block]

set flops {}
set macros {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] ne "NULL"} {
    lappend flops $inst
  } elseif {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set unclocked [lindex $flops 0]
[$unclocked findITerm CLK] disconnect
puts "unclocked [$unclocked getName]"

lassign $macros first second
lassign [$first getOrigin] x y
$second setPlacementStatus PLACED
$second setLocation [expr {$x + 1}] [expr {$y + 1}]
$second setPlacementStatus FIRM
puts "moved [$second getName] onto [$first getName]"

set grounded [lindex $flops 1]
[$grounded findITerm VSS] disconnect
puts "no ground on [$grounded getName]"

write_def $::env(BAD_DEF)

set source [open $::env(GOOD_SDC)]
set sdc [open $::env(BAD_SDC) w]
puts -nonewline $sdc [read $source]
puts $sdc "set_input_delay 1.0 -clock clk_core \[get_ports pix_strobe\]"
close $source
close $sdc
