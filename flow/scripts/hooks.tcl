# scripts of the scan, padding and clock tree steps, which this flow never runs without
proc source_step_script {name} {
    set path $::env(FLOW_SCRIPTS)/$name.tcl
    if {[info exists ::env(LEAVE_OUT)] && $name in $::env(LEAVE_OUT)} {
        utl::warn FLW 901 "$name.tcl is left out of this run by LEAVE_OUT"
        return
    }
    if {![file exists $path]} {
        utl::error FLW 900 "$path is missing; pass LEAVE_OUT=$name to run without it"
    }
    uplevel #0 [list source $path]
}
