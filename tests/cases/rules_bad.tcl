source [file join [file dirname [info script]] .. .. flow scripts reserved_tracks.tcl]
source [file join [file dirname [info script]] .. .. flow scripts clock_nets.tcl]

# one violation of each rule, planted into a copy of a routed database
read_db $::env(GOOD_DB)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# a 10 um Metal5 supply wire along a reserved track
set y [lindex [reserved_metal5_tracks $block] 100]
set wire [odb::dbSWire_create [$block findNet VSS] ROUTED]
odb::dbSBox_create $wire [$tech findLayer Metal5] [$core xMin] [expr {$y - 100}] [expr {[$core xMin] + 10 * $dbu}] [expr {$y + 100}] STRIPE

# a 20 um Metal2 wire on a trunk clock net, beside its first pin
set trunk [lindex [trunk_clock_nets $block] end]
set pin [[lindex [$trunk getITerms] 0] getBBox]
set wire [odb::dbSWire_create $trunk ROUTED]
odb::dbSBox_create $wire [$tech findLayer Metal2] [$pin xMin] [expr {[$pin yMax] + 3 * $dbu}] [expr {[$pin xMin] + 200}] [expr {[$pin yMax] + 23 * $dbu}] NONE

# a logic cell moved against the right edge of a scan flop
set flop ""
set cell ""
foreach inst [$block getInsts] {
  if {$flop eq "" && [$inst findITerm SCD] ne "NULL"} {
    set flop $inst
  } elseif {$cell eq "" && [$inst findITerm X] ne "NULL" && ![[$inst getMaster] isBlock]} {
    set cell $inst
  }
}
set box [$flop getBBox]
$cell setLocation [$box xMax] [$box yMin]

write_db $::env(BAD_DB)
