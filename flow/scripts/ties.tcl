# tie cells shared by at most eight loads each, grouped by load name so that
# a group stays within one register or module, since one tie cell per load
# added about 3,800 cells to the floorplan
set block [ord::get_db_block]
set share 8
set added 0
foreach tie_setting {TIEHI_CELL_AND_PORT TIELO_CELL_AND_PORT} {
  lassign $::env($tie_setting) tie_name tie_port
  set tie_master [[ord::get_db] findMaster $tie_name]
  foreach inst [$block getInsts] {
    if {[$inst getMaster] ne $tie_master} {
      continue
    }
    set net [[$inst findITerm $tie_port] getNet]
    if {$net eq "NULL"} {
      continue
    }
    set loads {}
    foreach bterm [$net getBTerms] {
      lappend loads [list "0 [$bterm getName]" $bterm]
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads [list "1 [[$iterm getInst] getName]" $iterm]
      }
    }
    if {[llength $loads] <= $share} {
      continue
    }
    set loads [lsort -dictionary -index 0 $loads]
    for {set first $share} {$first < [llength $loads]} {incr first $share} {
      set name "[string tolower $tie_name]_shared_$added"
      set tie [odb::dbInst_create $block $tie_master $name]
      set tie_net [odb::dbNet_create $block ${name}_net]
      [$tie findITerm $tie_port] connect $tie_net
      foreach load [lrange $loads $first [expr {$first + $share - 1}]] {
        set pin [lindex $load 1]
        $pin disconnect
        $pin connect $tie_net
      }
      incr added
    }
  }
}
utl::info FLW 950 "$added tie cells added so that none drives more than $share loads"
