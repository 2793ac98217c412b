read_db $::env(POWER_DB)

# fill and decap cells have no signal pins and no simulation model
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signal_pins 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] in {SIGNAL CLOCK}} {
        incr signal_pins
      }
    }
    if {$signal_pins == 0} {
      lappend physical [$master getName]
    }
  }
}

write_verilog -remove_cells $physical $::env(POWER_NETLIST)
write_def $::env(POWER_DEF)
