set padded_masters {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {![$master isCore]} {
      continue
    }
    set pins 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] in {SIGNAL CLOCK}} {
        incr pins
      }
    }
    if {$pins >= 5} {
      lappend padded_masters [$master getName]
    }
  }
}

set_placement_padding -masters $padded_masters -left 1 -right 1
puts "padding: one site each side of [llength $padded_masters] masters"
