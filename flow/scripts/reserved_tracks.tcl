# one Metal5 track in four is kept for the chip's frame-memory bus: every
# fourth line of the block's Metal5 grid from the third (0.84 um, 2.52 um and
# so on with the 0.42 um pitch), so that the supply straps fit between them
proc reserved_metal5_tracks {block} {
  set layer [[[$block getDataBase] getTech] findLayer Metal5]
  set reserved {}
  set index 0
  foreach y [[$block findTrackGrid $layer] getGridY] {
    if {$index % 4 == 2} {
      lappend reserved $y
    }
    incr index
  }
  return $reserved
}
