source $::env(FLOW_SCRIPTS)/hooks.tcl
source_step_script padding

# clock gates' enables are timed to the earlier edge that the tree will give them
if {$::env(GATE_BRANCH_DELAYS) ne ""} {
  source $::env(FLOW_SCRIPTS)/gate_timing.tcl
  apply_gate_branches
}

# setup repair with ideal clocks before legalization, so that the placed design already shows
# the logic's own timing; the repair after the clock tree is left with the tree's share
estimate_parasitics -placement
repair_timing -setup -setup_margin 0.0

if {$::env(GATE_BRANCH_DELAYS) ne ""} {
  report_gate_enables $::env(REPORTS_DIR)/3_gate_enables.txt "placed, ideal clocks, each gate's clock pin early by its expected branch delay" 0
  remove_gate_branches
}

# The scan enable's tree within the fanout limit of 8. Buffering for capacitance can leave one of
# its nodes with a load over the limit, which the repair does not see (one node of nine on
# vpe_w8k placed at eight threads); the loads past the seventh move onto a new buffer.
proc scan_enable_nets {block} {
  set nets {}
  set pending [list [[$block findBTerm scan_en] getNet]]
  while {[llength $pending] > 0} {
    set pending [lassign $pending net]
    lappend nets $net
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if {![$iterm isInputSignal] || ![string match {sg13g2_[bi][un][fv]_*} [$master getName]]} {
        continue
      }
      foreach output [[$iterm getInst] getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend pending [$output getNet]
        }
      }
    }
  }
  return $nets
}

set block [ord::get_db_block]
set split_count 0
foreach net [scan_enable_nets $block] {
  set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  if {[llength $loads] > 8} {
    set name scan_enable_split_[incr split_count]
    insert_buffer -load_pins [lmap iterm [lrange $loads 7 end] {get_full_name $iterm}] -buffer_cell sg13g2_buf_2 \
      -buffer_name $name -net_name ${name}_net
  }
}
utl::info FLW 997 "scan enable tree: $split_count nodes over the fanout limit split"
