source [file join [file dirname [info script]] .. .. flow scripts reserved_tracks.tcl]

# one breach of each abstract rule, planted into a copy of the abstract
read_db $::env(GOOD_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

proc um {value} {
  format %.3f [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# a 10 um Metal3 square 20 um inside the die's north-east corner, and a
# 10 x 1 um Metal5 rectangle across a reserved track
set width [$die dx]
set height [$die dy]
set track [expr {[lindex [reserved_metal5_tracks $block] 100] - [$die yMin]}]
set planted [list \
  "    LAYER Metal3 ;" \
  "     RECT  [um [expr {$width - 30 * $dbu}]] [um [expr {$height - 30 * $dbu}]] [um [expr {$width - 20 * $dbu}]] [um [expr {$height - 20 * $dbu}]] ;" \
  "    LAYER Metal5 ;" \
  "     RECT  [um [expr {100 * $dbu}]] [um [expr {$track - $dbu / 2}]] [um [expr {110 * $dbu}]] [um [expr {$track + $dbu / 2}]] ;"]

# the overlap outline becomes the whole die
set file [open $::env(GOOD_LEF)]
set lines [split [read $file] "\n"]
close $file
set out {}
set in_obs 0
set in_outline 0
set outlines 0
foreach line $lines {
  set word [lindex $line 0]
  if {$word eq "OBS"} {
    set in_obs 1
  } elseif {$in_obs && $word eq "LAYER"} {
    set in_outline [expr {[lindex $line 1] eq "OVERLAP"}]
    if {$in_outline} {
      lappend out $line "     RECT  0 0 [um $width] [um $height] ;"
      incr outlines
      continue
    }
  } elseif {$in_obs && $word eq "END"} {
    lappend out {*}$planted
    set in_obs 0
    set in_outline 0
  } elseif {$in_outline && $word in {RECT POLYGON}} {
    continue
  }
  lappend out $line
}
if {$outlines != 1} {
  utl::error FLW 980 "expected one overlap outline in $::env(GOOD_LEF), found $outlines"
}

set file [open $::env(BAD_LEF) w]
puts -nonewline $file [join $out "\n"]
close $file
