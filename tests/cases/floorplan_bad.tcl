# a flipped macro, a cell in the keep-out and a broken chain, planted into a copy of a placed database
read_db $::env(GOOD_DB)
set block [ord::get_db_block]
set die [$block getDieArea]

foreach inst [$block getInsts] {
  if {[string match *u_bank0* [$inst getName]] && [[$inst getMaster] isBlock]} {
    $inst setPlacementStatus PLACED
    $inst setOrient MX
    $inst setPlacementStatus FIRM
  }
}

set flops {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] ne "NULL"} {
    lappend flops $inst
  }
}
set moved [lindex $flops 0]
$moved setLocation [expr {[$die xMax] - 20000}] [expr {[$die yMax] - 20000}]

[[lindex $flops 10] findITerm SCD] disconnect

write_db $::env(BAD_DB)
