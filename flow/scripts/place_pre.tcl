source $::env(FLOW_SCRIPTS)/hooks.tcl
source_step_script padding

# capture registers at the SRAM pins, where the layout's settings name the memories
if {$::env(CAPTURE_MACROS) ne ""} {
  source $::env(FLOW_SCRIPTS)/capture_place.tcl
  place_captures
}
