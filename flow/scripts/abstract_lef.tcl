source $::env(FLOW_SCRIPTS)/reserved_tracks.tcl
source $::env(FLOW_SCRIPTS)/layout_plan.tcl

read_db $::env(ABSTRACT_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set metal5 [[[ord::get_db] getTech] findLayer Metal5]

proc um {value} {
  format %.3f [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# Metal5 is obstructed everywhere but on the reserved tracks, which the chip
# routes over the block. Each open strip is as wide as a minimum wire on the
# track with its spacing to the block's wires on both sides; the obstructions
# take the minimum width's spacing rule, so that a minimum wire fits there.
set width [$metal5 getWidth]
set reach [expr {$width / 2 + [$metal5 getSpacing]}]
set rects {}
set bottom [$die yMin]
foreach y [reserved_metal5_tracks $block] {
  if {$y - $reach > $bottom} {
    lappend rects [list [$die xMin] $bottom [$die xMax] [expr {$y - $reach}]]
  }
  set bottom [expr {$y + $reach}]
}
lappend rects [list [$die xMin] $bottom [$die xMax] [$die yMax]]

# keep-out: the whole corner is obstructed on Metal5 as on the lower layers
set keep_x1 [expr {round([$die xMax] - [$die dx] * $::plan(keepout_width_share))}]
set keep_y1 [expr {round([$die yMax] - [$die dy] * $::plan(keepout_height_share))}]
lappend rects [list $keep_x1 $keep_y1 [$die xMax] [$die yMax]]

set lines [list "    LAYER Metal5 DESIGNRULEWIDTH [um $width] ;"]
foreach rect $rects {
  lassign $rect x1 y1 x2 y2
  lappend lines "     RECT  [um $x1] [um $y1] [um $x2] [um $y2] ;"
}

# the abstract's own Metal5 obstruction is replaced, its other layers are kept
set file [open $::env(ABSTRACT_LEF_IN)]
set text [split [read $file] "\n"]
close $file
set out {}
set in_obs 0
set skipping 0
set replaced 0
foreach line $text {
  set word [lindex $line 0]
  if {$word eq "OBS"} {
    set in_obs 1
  } elseif {$in_obs && $word eq "END"} {
    if {!$replaced} {
      lappend out {*}$lines
      set replaced 1
    }
    set in_obs 0
    set skipping 0
  } elseif {$in_obs && $word eq "LAYER"} {
    set skipping [expr {[lindex $line 1] eq "Metal5"}]
    if {$skipping} {
      lappend out {*}$lines
      set replaced 1
      continue
    }
  }
  if {!$skipping} {
    lappend out $line
  }
}
if {!$replaced} {
  utl::error FLW 970 "no obstruction section in $::env(ABSTRACT_LEF_IN)"
}
set file [open $::env(ABSTRACT_LEF_OUT) w]
puts -nonewline $file [join $out "\n"]
close $file
utl::info FLW 971 "abstract: [expr {[llength $rects] - 1}] Metal5 obstructions between reserved tracks, keep-out from ([um $keep_x1], [um $keep_y1])"
