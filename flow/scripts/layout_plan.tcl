# placement of the memories, as a function of the core size, in microns from the core's lower left corner

set ::plan(halo_pin) 20.0
set ::plan(halo_side) 10.0
set ::plan(channel_a) 140.0
set ::plan(channel_b) 100.0
set ::plan(corridor) 40.0
set ::plan(keepout_width_share) 0.2
set ::plan(keepout_height_share) 0.25
set ::plan(margin_x) 4.80
set ::plan(margin_y) 3.78
set ::plan(site_width) 0.48
set ::plan(row_height) 3.78

proc find_macro {pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        utl::error FLW 910 "expected one memory matching $pattern, found [llength $found]"
    }
    return [lindex $found 0]
}

proc macro_size {inst} {
    set master [$inst getMaster]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]
}

proc snap_site {x} {
    expr {round($x / $::plan(site_width)) * $::plan(site_width)}
}

# keep-out box in core coordinates, from the die size
proc keepout_box {die_width die_height} {
    set x1 [expr {$die_width * (1 - $::plan(keepout_width_share)) - $::plan(margin_x)}]
    set y1 [expr {$die_height * (1 - $::plan(keepout_height_share)) - $::plan(margin_y)}]
    list $x1 $y1 [expr {$die_width - 2 * $::plan(margin_x)}] [expr {$die_height - 2 * $::plan(margin_y)}]
}

# one entry per memory: instance, orientation, lower left corner, and halo box (all in core coordinates)
proc macro_plan {core_width core_height} {
    set pin $::plan(halo_pin)
    set side $::plan(halo_side)
    set die_width [expr {$core_width + 2 * $::plan(margin_x)}]
    set die_height [expr {$core_height + 2 * $::plan(margin_y)}]

    lassign [macro_size [find_macro u_bank0*]] bank_w bank_h
    lassign [macro_size [find_macro u_curblk*]] cur_w cur_h
    lassign [macro_size [find_macro u_ucode*]] ucode_w ucode_h
    lassign [macro_size [find_macro u_pmem*]] prog_w prog_h
    lassign [macro_size [find_macro u_resbuf*]] res_w res_h

    # local memory, flush with the north and west edges
    set top_y [expr {$core_height - $bank_h}]
    set lower_y [expr {$top_y - $::plan(channel_a) - $bank_h}]
    set cur_y [expr {$lower_y - $::plan(channel_b) - $cur_h}]
    set pitch [snap_site [expr {$bank_w + 2 * $side}]]
    set lower_x [snap_site $::plan(corridor)]
    set plan {}
    lappend plan [list u_bank0* R0 0 $top_y]
    lappend plan [list u_bank1* R0 $pitch $top_y]
    lappend plan [list u_bank2* MX $lower_x $lower_y]
    lappend plan [list u_bank3* MX [expr {$lower_x + $pitch}] $lower_y]
    lappend plan [list u_curblk* MX $lower_x $cur_y]

    # program and data memories from the south-west corner
    lappend plan [list u_pmem* MX 0 0]
    lappend plan [list u_dmem* MX [snap_site [expr {$prog_w + 2 * $side}]] 0]

    # microcode midway between the data memories' halo and the current block's
    set low [expr {$prog_h + $pin + $side}]
    set high [expr {$cur_y - $side - $pin}]
    set ucode_y [expr {($low + $high - $ucode_h) / 2}]
    if {$high - $low < $ucode_h} {
        error "no room for the microcode memory on the west edge ([format %.1f [expr {$high - $low}]] um)"
    }
    lappend plan [list u_ucode* MX 0 $ucode_y]

    # result buffer on the east edge, just below the keep-out's halo
    lassign [keepout_box $die_width $die_height] keep_x1 keep_y1
    set res_y [expr {$keep_y1 - $side - $res_h}]
    lappend plan [list u_resbuf* R0 [snap_site [expr {$core_width - $res_w}]] $res_y]

    set entries {}
    foreach item $plan {
        lassign $item pattern orient x y
        set inst [find_macro $pattern]
        lassign [macro_size $inst] w h
        # pins are on the south edge of the unflipped memory
        if {$orient eq "R0"} {
            set halo [list $side $pin $side $side]
        } else {
            set halo [list $side $side $side $pin]
        }
        lassign $halo left bottom right top
        set box [list [expr {max(0.0, $x - $left)}] [expr {max(0.0, $y - $bottom)}] \
                     [expr {min($core_width, $x + $w + $right)}] [expr {min($core_height, $y + $h + $top)}]]
        lappend entries [list $inst $orient $x $y $box]
    }
    return $entries
}

proc box_area {box} {
    lassign $box x1 y1 x2 y2
    expr {max(0.0, $x2 - $x1) * max(0.0, $y2 - $y1)}
}

proc box_overlap {a b} {
    lassign $a ax1 ay1 ax2 ay2
    lassign $b bx1 by1 bx2 by2
    box_area [list [expr {max($ax1, $bx1)}] [expr {max($ay1, $by1)}] [expr {min($ax2, $bx2)}] [expr {min($ay2, $by2)}]]
}

# core area that memories, halos and the keep-out leave to the standard cells
proc free_core_area {core_width core_height} {
    set die_width [expr {$core_width + 2 * $::plan(margin_x)}]
    set die_height [expr {$core_height + 2 * $::plan(margin_y)}]
    set blocked [list [keepout_box $die_width $die_height]]
    foreach entry [macro_plan $core_width $core_height] {
        lappend blocked [lindex $entry 4]
    }
    set free [expr {$core_width * $core_height}]
    foreach box $blocked {
        set free [expr {$free - [box_area $box]}]
    }
    # halos are laid out to abut, never to overlap
    for {set i 0} {$i < [llength $blocked]} {incr i} {
        for {set j [expr {$i + 1}]} {$j < [llength $blocked]} {incr j} {
            if {[box_overlap [lindex $blocked $i] [lindex $blocked $j]] > 1.0} {
                utl::error FLW 912 "memory halos overlap: [lindex $blocked $i] and [lindex $blocked $j]"
            }
        }
    }
    return $free
}
