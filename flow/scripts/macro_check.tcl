# the memories were placed with the floorplan; the macro placer must find none left to move
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        utl::error FLW 914 "memory [$inst getName] is not placed by the floorplan"
    }
}
