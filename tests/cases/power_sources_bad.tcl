# usage: tclsh power_sources_bad.tcl GOOD.lef BAD.lef
# moves the first TopMetal1 shape of VDD 1 um east

lassign $argv good_file bad_file
set file [open $good_file]
set lines [split [read $file] "\n"]
close $file

set pin ""
set moved 0
set out [open $bad_file w]
foreach line $lines {
  set words [string trim $line]
  if {[string match "PIN *" $words]} {
    set pin [lindex $words 1]
  }
  if {$pin eq "VDD" && !$moved && [string match "RECT *" $words]} {
    lassign [lrange $words 1 4] x1 y1 x2 y2
    set line [format "        RECT  %.3f %s %.3f %s ;" [expr {$x1 + 1}] $y1 [expr {$x2 + 1}] $y2]
    set moved 1
  }
  puts $out $line
}
close $out
if {!$moved} {
  error "no VDD shape in $good_file"
}
