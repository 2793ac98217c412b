source $::env(FLOW_SCRIPTS)/hooks.tcl
source_step_script padding

# setup repair with ideal clocks before legalization, so that the placed design already shows
# the logic's own timing; the repair after the clock tree is left with the tree's share
estimate_parasitics -placement
repair_timing -setup -setup_margin 0.0
