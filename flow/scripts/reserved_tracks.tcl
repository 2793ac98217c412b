# one Metal5 track in four is kept for the chip's frame-memory bus: the
# tracks whose number, counted from the die's lower edge at the Metal5 pitch,
# leaves 2 when divided by 4 (0.84 um, 2.52 um and so on with the 0.42 um
# pitch), so that the supply straps fit between them
proc reserved_metal5_tracks {block} {
  set grid [$block findTrackGrid [[[$block getDataBase] getTech] findLayer Metal5]]
  set step [lindex [$grid getGridPatternY 0] 2]
  set bottom [[$block getDieArea] yMin]
  set reserved {}
  foreach y [$grid getGridY] {
    if {(($y - $bottom) / $step) % 4 == 2} {
      lappend reserved $y
    }
  }
  return $reserved
}

# first reserved track and the distance between reserved tracks, in database units
proc reserved_metal5_pattern {block} {
  set reserved [reserved_metal5_tracks $block]
  list [lindex $reserved 0] [expr {[lindex $reserved 1] - [lindex $reserved 0]}]
}
