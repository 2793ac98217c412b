source $::env(FLOW_SCRIPTS)/hooks.tcl

if {$::env(CAPTURE_MACROS) ne ""} {
  source $::env(FLOW_SCRIPTS)/capture_place.tcl
  release_captures
}

source_step_script scan_stitch

if {$::env(SPARE_CELLS)} {
  source $::env(FLOW_SCRIPTS)/spare_cells.tcl
}
