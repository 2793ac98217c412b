if {$argc != 2} {
  puts stderr "usage: tclsh reset_domains_bad.tcl GOOD_NETLIST CASES_DIR"
  exit 2
}
lassign $argv good_path cases

set file [open $good_path]
set lines [split [read $file] \n]
close $file

proc refuse {text} {
  puts stderr "reset_domains_bad: $text"
  exit 1
}

# header line of the one instance whose name is the prefix, with or without a suffix from synthesis
proc instance_line {prefix} {
  set pattern "^  \\S+ \\\\[string map {. \.} $prefix](\\$\\S*)? +\\($"
  set found [lsearch -all -regexp $::lines $pattern]
  if {[llength $found] != 1} {
    refuse "[llength $found] instances named $prefix"
  }
  lindex $found 0
}

proc pin_line {prefix pin} {
  set index [instance_line $prefix]
  while {[incr index] < [llength $::lines]} {
    set line [lindex $::lines $index]
    if {[regexp {^  \);$} $line]} break
    if {[regexp "^    \\.$pin\\(" $line]} {
      return $index
    }
  }
  refuse "$prefix has no pin $pin"
}

proc pin_net {prefix pin} {
  regexp {^    \.[A-Z_0-9]+\((.*)\),?$} [lindex $::lines [pin_line $prefix $pin]] -> net
  set net
}

proc connect {prefix pin net} {
  set index [pin_line $prefix $pin]
  set line [lindex $::lines $index]
  if {![regsub {\(.*\)} $line "($net)" line]} {
    refuse "cannot rewrite $prefix.$pin"
  }
  lset ::lines $index $line
}

proc write_case {name lines} {
  set file [open [file join $::cases $name] w]
  puts -nonewline $file [join $lines \n]
  close $file
}

set core_reset [pin_net u_bridge.armed RESET_B]
set first_wire [lsearch -regexp $lines {^  wire }]
set end [lsearch -exact $lines endmodule]
if {$first_wire < 0 || $end < 0} {
  refuse "no wire declaration or endmodule in $good_path"
}
set good_lines $lines

# core reset into the clear of a fabric synchronizer stage
connect u_bridge.u_acknowledge.stage1 RESET_B $core_reset

# fabric reset, inverted, into the data of a core register
connect u_bridge.armed D bad_fabric_reset
set cells {
  "  sg13g2_inv_1 bad_fabric_inverter ("
  "    .Y(bad_fabric_reset),"
  "    .A(rst_fabric_n)"
  "  );"
}

# fabric reset into a core synchronizer stage whose output also feeds a gate
connect u_bridge.u_request.stage1 D rst_fabric_n
lappend cells \
  "  sg13g2_nand2_1 bad_request_tap (" \
  "    .Y(bad_request_tapped)," \
  "    .A(\\u_bridge.u_request.stage1 )," \
  "    .B(rst_fabric_n)" \
  "  );"

# a fabric register clocked through a NAND gate, whose clock cannot be traced
set hold_clock [pin_net u_bridge.hold_write CLK]
connect u_bridge.hold_write CLK bad_hold_clock
lappend cells \
  "  sg13g2_nand2_1 bad_clock_nand (" \
  "    .Y(bad_hold_clock)," \
  "    .A($hold_clock)," \
  "    .B(scan_en)" \
  "  );"

# the fabric reset's cone into a fabric register, which is allowed and must not be named
connect u_bridge.fabric_up D bad_fabric_reset

set wires {"  wire bad_fabric_reset;" "  wire bad_request_tapped;" "  wire bad_hold_clock;"}
set lines [linsert $lines $end {*}$cells]
set lines [linsert $lines $first_wire {*}$wires]
write_case reset_domains_bad.v $lines

# a cell type that no library holds
set lines $good_lines
set index [instance_line u_bridge.armed]
lset lines $index [regsub {^  \S+ } [lindex $lines $index] "  sg13g2_dfrbpq_9 "]
write_case reset_domains_unknown_cell.v $lines

# a line that is no Verilog
set lines [linsert $good_lines [expr {[instance_line u_bridge.armed] + 1}] "    - .X(\\u_bridge.armed ),"]
write_case reset_domains_garbled.v $lines
