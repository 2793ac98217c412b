source $::env(FLOW_SCRIPTS)/hooks.tcl
source_step_script padding

# planned earlier clocks of the SRAMs, where the layout's settings ask for them
if {$::env(MACRO_READ_TARGET) ne ""} {
  set ::env(MACRO_CLOCK_PLAN) $::env(RESULTS_DIR)/macro_clock_plan.txt
  source $::env(FLOW_SCRIPTS)/macro_clock_plan.tcl
}

source_step_script cts
