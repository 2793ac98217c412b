# a flipped macro, a cell in the keep-out, a broken chain, an inverted one, an inverted scan enable
# and a flip-flop outside the chains, planted into a copy of a placed database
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

# a single inverter in front of a scan input far down the list, so in another chain
set scan_input [[lindex $flops end-10] findITerm SCD]
set chain_net [$scan_input getNet]
set inverter [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_inv_1] bad_scan_inverter]
set inverted_net [odb::dbNet_create $block bad_scan_inverted]
$scan_input disconnect
[$inverter findITerm A] connect $chain_net
[$inverter findITerm Y] connect $inverted_net
$scan_input connect $inverted_net

# and one in front of a scan enable pin
set enable_input [[lindex $flops end-20] findITerm SCE]
set enable_net [$enable_input getNet]
set enable_inverter [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_inv_1] bad_enable_inverter]
set enable_inverted [odb::dbNet_create $block bad_enable_inverted]
$enable_input disconnect
[$enable_inverter findITerm A] connect $enable_net
[$enable_inverter findITerm Y] connect $enable_inverted
$enable_input connect $enable_inverted

# a flip-flop that no chain holds and no change lists
set loose [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_dfrbpq_1] bad_loose_flop]
$loose setLocation [expr {[$die xMin] + 40000}] [expr {[$die yMin] + 40000}]
$loose setPlacementStatus PLACED

write_db $::env(BAD_DB)
