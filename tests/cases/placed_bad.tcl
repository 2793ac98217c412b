# an unclocked flop, a constraint on a missing port, a macro off the grid on top of another and a cell
# without ground, planted into a copy of a placed DEF and its constraints; BAD_EXPECT gets one line
# for each that the check must print
read_lef $::env(PLATFORM_DIR)/lef/sg13g2_tech.lef
read_lef $::env(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(GOOD_DEF)
set block [ord::get_db_block]
set expect [open $::env(BAD_EXPECT) w]

set flops {}
set macros {}
set cells {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] ne "NULL"} {
    lappend flops $inst
  }
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  } elseif {[$inst findITerm VSS] ne "NULL"} {
    lappend cells [list [$inst getName] $inst]
  }
}

set unclocked [lindex $flops 0]
[$unclocked findITerm CLK] disconnect
puts $expect "[string map {\\ {}} [$unclocked getName]]/D"

lassign $macros first second
lassign [$first getOrigin] x y
$second setPlacementStatus PLACED
$second setLocation [expr {$x + 1}] [expr {$y + 1}]
$second setPlacementStatus FIRM
puts $expect "[$second getName] overlaps [$first getName]"
puts $expect "off the grid"

# the check lists unconnected pins by name, so the first name is cut off from ground
set grounded [lindex [lsort -index 0 $cells] 0 1]
[$grounded findITerm VSS] disconnect
puts $expect "[$grounded getName]/VSS"

write_def $::env(BAD_DEF)

set source [open $::env(GOOD_SDC)]
set sdc [open $::env(BAD_SDC) w]
puts -nonewline $sdc [read $source]
puts $sdc "set_input_delay 1.0 -clock clk_core \[get_ports pix_strobe\]"
close $source
close $sdc
puts $expect "port 'pix_strobe' not found"
close $expect
