# clock nets from the clock ports down through buffers and gates: a net that
# reaches a register, latch or macro clock pin is a leaf, every other is trunk
proc trunk_clock_nets {block} {
  set pending {}
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] eq "INPUT" && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      lappend pending $net
    }
  }
  set seen [dict create]
  set trunk {}
  while {[llength $pending] > 0} {
    set pending [lassign $pending net]
    if {[dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    set leaf 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set passes 0
      foreach output [[$iterm getInst] getITerms] {
        set next [$output getNet]
        if {[$output isOutputSignal] && $next ne "NULL" && [$next getSigType] eq "CLOCK"} {
          lappend pending $next
          set passes 1
        }
      }
      if {!$passes} {
        set leaf 1
      }
    }
    if {!$leaf} {
      lappend trunk $net
    }
  }
  return $trunk
}
