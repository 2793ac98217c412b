set block [ord::get_db_block]
set trunk_buffer [[ord::get_db] findMaster sg13g2_buf_8]
set trunk_step [ord::microns_to_dbu 400]

# an SRAM counts at the flops that capture its reads, so that its clock pin
# hangs in their region and at their level of the tree; a read may pass a
# buffer or the select of an enabled register on its way
proc sink_point {iterm} {
  set inst [$iterm getInst]
  if {[$inst isBlock]} {
    set sum_x 0
    set sum_y 0
    set count 0
    set nets {}
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend nets [$output getNet]
      }
    }
    for {set level 0} {$level < 3 && $count == 0} {incr level} {
      set next {}
      foreach net $nets {
        foreach load [$net getITerms] {
          set cell [$load getInst]
          if {![$load isInputSignal] || [$cell isBlock]} {
            continue
          }
          if {[$cell findITerm SCD] ne "NULL"} {
            if {[[$load getMTerm] getName] eq "D"} {
              lassign [$cell getLocation] x y
              incr sum_x $x
              incr sum_y $y
              incr count
            }
            continue
          }
          foreach output [$cell getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend next [$output getNet]
            }
          }
        }
      }
      set nets $next
    }
    if {$count > 0} {
      return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
    }
  }
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    lassign [$inst getLocation] x y
  }
  list $x $y
}

proc median {values} {
  set sorted [lsort -integer $values]
  lindex $sorted [expr {[llength $sorted] / 2}]
}

# trunk: from each clock pin, one chain of buffers into each region, every
# chain with the same number of stages
set tap_nets {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set port [$block findBTerm [get_full_name $source]]
    set root [$port getNet]
    set sinks {}
    foreach iterm [$root getITerms] {
      if {[$iterm isInputSignal]} {
        lappend sinks $iterm
      }
    }

    # regions: quadrants about the median sink where the sinks spread over
    # more than two trunk steps, else one
    set xs {}
    set ys {}
    set points {}
    foreach iterm $sinks {
      set point [sink_point $iterm]
      lappend points $point
      lappend xs [lindex $point 0]
      lappend ys [lindex $point 1]
    }
    set x_split [median $xs]
    set y_split [median $ys]
    set spread [expr {max([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs], [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])}]
    set split [expr {$spread > 2 * $trunk_step}]
    set regions [dict create]
    set region_points [dict create]
    foreach iterm $sinks x $xs y $ys {
      set region [expr {$split ? ($x >= $x_split) + 2 * ($y >= $y_split) : 0}]
      dict lappend regions $region $iterm
      dict lappend region_points $region [list $x $y]
    }

    set box [$port getBBox]
    set root_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set root_y [expr {([$box yMin] + [$box yMax]) / 2}]
    set stages 1
    set targets [dict create]
    dict for {region members} $regions {
      set sum_x 0
      set sum_y 0
      foreach point [dict get $region_points $region] {
        lassign $point x y
        incr sum_x $x
        incr sum_y $y
      }
      set x [expr {$sum_x / [llength $members]}]
      set y [expr {$sum_y / [llength $members]}]
      dict set targets $region [list $x $y]
      set length [expr {abs($x - $root_x) + abs($y - $root_y)}]
      set stages [expr {max($stages, int(ceil(double($length) / $trunk_step)))}]
    }

    # buffers along an L from the pin: north first, then across
    dict for {region members} $regions {
      lassign [dict get $targets $region] x y
      set rise [expr {$y - $root_y}]
      set run [expr {$x - $root_x}]
      set length [expr {abs($rise) + abs($run)}]
      set driver_net $root
      for {set stage 1} {$stage <= $stages} {incr stage} {
        set name "[get_name $clock]_trunk_${region}_$stage"
        set buffer [odb::dbInst_create $block $trunk_buffer $name]
        set along [expr {$length * $stage / $stages}]
        if {$along <= abs($rise)} {
          set point [list $root_x [expr {$root_y + ($rise < 0 ? -$along : $along)}]]
        } else {
          set across [expr {$along - abs($rise)}]
          set point [list [expr {$root_x + ($run < 0 ? -$across : $across)}] $y]
        }
        $buffer setLocation {*}$point
        $buffer setPlacementStatus PLACED
        [$buffer findITerm A] connect $driver_net
        set driver_net [odb::dbNet_create $block ${name}_net]
        $driver_net setSigType CLOCK
        [$buffer findITerm X] connect $driver_net
      }
      foreach iterm $members {
        $iterm disconnect
        $iterm connect $driver_net
      }
      lappend tap_nets $driver_net
    }
  }
}

puts "clock trunk: [llength $tap_nets] taps"

# tree settings: IHP's fanout limit of 8 holds on clock nets too. The tree
# builder keeps the trunk buffers and balances the gated branches against
# it, which it does not do for trees started with -clk_nets.
set ::env(CTS_ARGS) [list \
  -sink_clustering_size 8 \
  -sink_clustering_max_diameter 60 \
  -distance_between_buffers 150 \
  -max_skew 0.1]
