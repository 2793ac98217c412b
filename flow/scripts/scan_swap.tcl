set block [ord::get_db_block]
set db [ord::get_db]

# scan twin of each flip-flop master
set twins [dict create]
foreach lib [$db getLibs] {
  foreach master [$lib getMasters] {
    set name [$master getName]
    if {[$master findMTerm CLK] eq "NULL" || [$master findMTerm D] eq "NULL"} {
      continue
    }
    if {[$master findMTerm SCD] ne "NULL"} {
      continue
    }
    set twin [$db findMaster [regsub {^sg13g2_} $name sg13g2_s]]
    if {$twin ne "NULL" && [$twin findMTerm SCD] ne "NULL"} {
      dict set twins $name $twin
    }
  }
}

set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  set scan_enable [odb::dbNet_create $block scan_en]
  [$block findBTerm scan_en] connect $scan_enable
}

# odb refuses swapMaster between masters with different pin counts, so each
# flop is rebuilt under its own name with its connections
set swapped 0
foreach inst [$block getInsts] {
  set old_master [$inst getMaster]
  if {![dict exists $twins [$old_master getName]]} {
    continue
  }
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  set location [$inst getLocation]
  set orient [$inst getOrient]
  set status [$inst getPlacementStatus]

  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block [dict get $twins [$old_master getName]] $name]
  foreach {pin net} $connections {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SCE] connect $scan_enable
  if {$status ne "NONE"} {
    $scan_flop setOrient $orient
    $scan_flop setLocation {*}$location
    $scan_flop setPlacementStatus $status
  }
  incr swapped
}

puts "scan swap: $swapped flip-flops replaced by scan flip-flops"
