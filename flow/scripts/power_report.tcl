foreach name {POWER_LIBS POWER_LEFS POWER_DEF POWER_SDC POWER_ACTIVITY POWER_SCOPE POWER_INSTANCES} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "$name is not set"
  }
}
foreach file [concat $::env(POWER_LIBS) $::env(POWER_LEFS) $::env(POWER_DEF) $::env(POWER_SDC) $::env(POWER_ACTIVITY)] {
  if {![file readable $file]} {
    error "cannot read $file"
  }
}

foreach lib $::env(POWER_LIBS) {
  read_liberty $lib
}
foreach lef $::env(POWER_LEFS) {
  read_lef $lef
}
read_def $::env(POWER_DEF)

# the constraints name the slow library for their port drivers, which is not loaded here
set sdc_in [open $::env(POWER_SDC)]
set sdc_text [read $sdc_in]
close $sdc_in
set sdc_typical [file rootname $::env(POWER_INSTANCES)].sdc
set sdc_out [open $sdc_typical w]
puts -nonewline $sdc_out [string map {slow_1p08V_125C typ_1p20V_25C} $sdc_text]
close $sdc_out
read_sdc $sdc_typical

# extracted parasitics of a routed layout, else estimates from the placement
if {[info exists ::env(POWER_SPEF)] && $::env(POWER_SPEF) ne ""} {
  if {![file readable $::env(POWER_SPEF)]} {
    error "cannot read $::env(POWER_SPEF)"
  }
  read_spef $::env(POWER_SPEF)
} else {
  source $::env(POWER_RC)
  estimate_parasitics -placement
}

read_saif -scope $::env(POWER_SCOPE) $::env(POWER_ACTIVITY)

puts "activity annotation:"
report_activity_annotation
puts "end of activity annotation"

report_power -digits 4
report_power -instances [get_cells *] -digits 6 -format json > $::env(POWER_INSTANCES)
