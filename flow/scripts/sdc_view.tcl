foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
read_db $::env(VIEW_DB)
read_spef $::env(VIEW_SPEF)
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]

# numbers in the units that the view states, whatever the libraries use
set_cmd_units -time ns -capacitance pF
set raw $::env(VIEW_OUT).raw
write_sdc -no_timestamp -digits 6 $raw

# the writer's banners and stamp give way to one header line
set file [open $raw]
set lines [lsearch -all -inline -not -regexp [split [read -nonewline $file] \n] {^\s*#}]
close $file
set file [open $::env(VIEW_OUT).tmp w]
puts $file "# $::env(VIEW_HEADER)"
puts $file "set_units -time ns -capacitance pF"
puts $file [join $lines \n]
close $file
file rename -force $::env(VIEW_OUT).tmp $::env(VIEW_OUT)
file delete $raw
