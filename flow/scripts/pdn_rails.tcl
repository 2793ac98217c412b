# rails to TopMetal1 straps: a stack at each crossing, with a short Metal4 jog where the rail lies
# on or next to a reserved Metal5 track, so that every Metal5 landing sits in a free band
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]

proc to_dbu {microns} {
    expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}
}

proc make_via {name bottom cut top cut_size spacing columns bottom_enclosure top_enclosure} {
    set tech [[ord::get_db] getTech]
    set via [odb::dbVia_create [ord::get_db_block] $name]
    set params [odb::dbViaParams]
    $params setBottomLayer [$tech findLayer $bottom]
    $params setCutLayer [$tech findLayer $cut]
    $params setTopLayer [$tech findLayer $top]
    $params setXCutSize [to_dbu $cut_size]
    $params setYCutSize [to_dbu $cut_size]
    $params setXCutSpacing [to_dbu $spacing]
    $params setYCutSpacing [to_dbu $spacing]
    $params setNumCutRows 1
    $params setNumCutCols $columns
    $params setXBottomEnclosure [to_dbu $bottom_enclosure]
    $params setYBottomEnclosure [to_dbu $bottom_enclosure]
    $params setXTopEnclosure [to_dbu $top_enclosure]
    $params setYTopEnclosure [to_dbu $top_enclosure]
    $via setViaParams $params
    return $via
}

# four cuts in a row (20 ohm each) fit on the rail; a single row keeps the cuts at their least spacing
set lower_vias [list \
    [make_via rail_via1 Metal1 Via1 Metal2 0.19 0.22 4 0.05 0.05] \
    [make_via rail_via2 Metal2 Via2 Metal3 0.19 0.22 4 0.05 0.05] \
    [make_via rail_via3 Metal3 Via3 Metal4 0.19 0.22 4 0.05 0.05]]
set via4 [make_via rail_via4 Metal4 Via4 Metal5 0.19 0.22 4 0.05 0.05]
set top_via [make_via rail_topvia1 Metal5 TopVia1 TopMetal1 0.42 0.42 2 0.1 0.42]
set metal4 [$tech findLayer Metal4]
set half_width [to_dbu 0.76]
set half_height [to_dbu 0.145]
set enclosure_half [to_dbu 0.63]

# free bands lie between reserved Metal5 tracks, with their centres half a band from each
source $::env(FLOW_SCRIPTS)/reserved_tracks.tcl
set reserved [reserved_metal5_tracks $block]
lassign [reserved_metal5_pattern $block] first_reserved band
set band_centre [expr {($first_reserved + $band / 2) % $band}]

set stacks 0
foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    set rails {}
    set straps {}
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} continue
            switch [[$box getTechLayer] getName] {
                Metal1 { lappend rails [list [$box xMin] [$box xMax] [expr {([$box yMin] + [$box yMax]) / 2}] [$box yMin] [$box yMax]] }
                TopMetal1 { lappend straps [list [expr {([$box xMin] + [$box xMax]) / 2}] [$box yMin] [$box yMax]] }
            }
        }
    }

    # the grid generator's own stacks stand on the rails, with patches of metal between their vias
    set old_stacks {}
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [[$box getTechLayer] getName] in {Metal1 TopMetal1}} continue
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
            foreach rail $rails {
                lassign $rail rail_left rail_right rail_y rail_bottom rail_top
                if {$y >= $rail_bottom && $y <= $rail_top && $x >= $rail_left && $x <= $rail_right} {
                    lappend old_stacks $box
                    break
                }
            }
        }
    }
    foreach box $old_stacks {
        odb::dbSBox_destroy $box
    }
    utl::info FLW 932 "[llength $old_stacks] shapes of the generated stacks removed from $net_name"

    set swire [odb::dbSWire_create $net ROUTED]
    foreach strap $straps {
        lassign $strap x strap_bottom strap_top
        foreach rail $rails {
            lassign $rail rail_left rail_right y
            if {$x - $half_width < $rail_left || $x + $half_width > $rail_right} continue
            if {$y < $strap_bottom || $y > $strap_top} continue
            # the landing's TopMetal1 enclosure must stay on the strap at its ends
            set landing [expr {$band_centre + round(double($y - $band_centre) / $band) * $band}]
            if {$landing - $enclosure_half < $strap_bottom} {
                incr landing $band
            }
            if {$landing + $enclosure_half > $strap_top} {
                incr landing -$band
            }
            foreach via $lower_vias {
                odb::dbSBox_create $swire $via $x $y STRIPE
            }
            odb::dbSBox_create $swire $metal4 [expr {$x - $half_width}] [expr {min($y, $landing) - $half_height}] \
                [expr {$x + $half_width}] [expr {max($y, $landing) + $half_height}] STRIPE
            odb::dbSBox_create $swire $via4 $x $landing STRIPE
            odb::dbSBox_create $swire $top_via $x $landing STRIPE
            incr stacks
        }
    }
}
utl::info FLW 930 "$stacks rail stacks to the TopMetal1 straps"

# one Metal5 track in four stays empty for the chip's frame-memory bus
# the grid is built before these blockages exist, since the grid generator drops straps near them
# the blockage is one wire wide, so the neighbouring tracks keep their normal spacing
set metal5 [$tech findLayer Metal5]
set die [$block getDieArea]
set reserved_half [expr {[$metal5 getWidth] / 2}]
foreach y $reserved {
    odb::dbObstruction_create $block $metal5 [$die xMin] [expr {$y - $reserved_half}] [$die xMax] [expr {$y + $reserved_half}]
}

# no supply shape may touch a reserved Metal5 track
set touching 0
set examples {}
foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                set shapes {}
                foreach shape [$box getViaBoxes] {
                    if {[$shape getTechLayer] eq $metal5} { lappend shapes [list [$shape yMin] [$shape yMax]] }
                }
            } elseif {[$box getTechLayer] eq $metal5} {
                set shapes [list [list [$box yMin] [$box yMax]]]
            } else {
                continue
            }
            foreach shape $shapes {
                lassign $shape low high
                set reach [expr {$reserved_half + [$metal5 getSpacing]}]
                set track [expr {int(ceil(double($low - $reach - $first_reserved) / $band))}]
                set centre [expr {$first_reserved + $track * $band}]
                if {$centre - $reach < $high} {
                    incr touching
                    if {[llength $examples] < 5} {
                        lappend examples [format "(%.2f, %.2f)" [expr {[$box xMin] / 1000.0}] [expr {$low / 1000.0}]]
                    }
                }
            }
        }
    }
}
if {$touching} {
    utl::error FLW 931 "$touching supply shapes on Metal5 lie within spacing of a reserved track, such as [join $examples {, }]"
}

foreach net_name {VDD VSS} {
    check_power_grid -net $net_name
}
