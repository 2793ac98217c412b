# rows only where cells may stand: around the memories, their halos and the keep-out
# a piece narrower than the supply strap spacing could miss one of its rail's straps, so it is dropped
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set least_width [expr {round(20.0 * $dbu)}]

set blocked {}
foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} {
        lappend blocked [$blockage getBBox]
    }
}

set kept 0
set dropped 0
foreach row [$block getRows] {
    set box [$row getBBox]
    set site [$row getSite]
    set name [$row getName]
    set orient [$row getOrient]
    set pieces [list [list [$box xMin] [$box xMax]]]
    foreach cut $blocked {
        if {[$cut yMin] >= [$box yMax] || [$cut yMax] <= [$box yMin]} continue
        set remaining {}
        foreach piece $pieces {
            lassign $piece left right
            if {[$cut xMax] <= $left || [$cut xMin] >= $right} {
                lappend remaining $piece
                continue
            }
            if {[$cut xMin] > $left} { lappend remaining [list $left [$cut xMin]] }
            if {[$cut xMax] < $right} { lappend remaining [list [$cut xMax] $right] }
        }
        set pieces $remaining
    }
    odb::dbRow_destroy $row
    set index 0
    foreach piece $pieces {
        lassign $piece left right
        # start on the site grid of the core
        set step [$site getWidth]
        set core_left [[$block getCoreArea] xMin]
        set left [expr {$core_left + int(ceil(double($left - $core_left) / $step)) * $step}]
        set sites [expr {($right - $left) / $step}]
        if {$sites * $step < $least_width} {
            incr dropped
            continue
        }
        odb::dbRow_create $block ${name}_$index $site $left [$box yMin] $orient HORIZONTAL $sites $step
        incr index
        incr kept
    }
}
utl::info FLW 940 "$kept row pieces kept, $dropped narrow pieces dropped"
