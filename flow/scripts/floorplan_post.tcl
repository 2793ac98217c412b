source $::env(FLOW_SCRIPTS)/hooks.tcl
source $::env(FLOW_SCRIPTS)/layout_plan.tcl

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x [expr {double([$core xMin]) / $dbu}]
set core_y [expr {double([$core yMin]) / $dbu}]
set core_width [expr {double([$core dx]) / $dbu}]
set core_height [expr {double([$core dy]) / $dbu}]
set die [$block getDieArea]
set die_width [expr {double([$die dx]) / $dbu}]
set die_height [expr {double([$die dy]) / $dbu}]

proc to_dbu {microns} {
    expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}
}

# memories and their halos
foreach entry [macro_plan $core_width $core_height] {
    lassign $entry inst orient x y box
    place_macro -macro_name [$inst getName] -orientation $orient -exact \
        -location [list [expr {$core_x + $x}] [expr {$core_y + $y}]]
    lassign $box x1 y1 x2 y2
    odb::dbBlockage_create $block [to_dbu [expr {$core_x + $x1}]] [to_dbu [expr {$core_y + $y1}]] \
        [to_dbu [expr {$core_x + $x2}]] [to_dbu [expr {$core_y + $y2}]]
}

# keep-out in the north-east corner: no cells and no wires on Metal1 to Metal5 (rows.tcl takes out its rows)
set keep_x1 [to_dbu [expr {$die_width * (1 - $::plan(keepout_width_share))}]]
set keep_y1 [to_dbu [expr {$die_height * (1 - $::plan(keepout_height_share))}]]
set keep_x2 [$die xMax]
set keep_y2 [$die yMax]
odb::dbBlockage_create $block $keep_x1 $keep_y1 $keep_x2 $keep_y2
foreach name {Metal1 Metal2 Metal3 Metal4 Metal5} {
    odb::dbObstruction_create $block [$tech findLayer $name] $keep_x1 $keep_y1 $keep_x2 $keep_y2
}

# pins
proc place_edge_pins {names edge layer start step} {
    set die [[ord::get_db_block] getDieArea]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set position $start
    foreach name $names {
        switch $edge {
            west { set location [list 0 $position] }
            east { set location [list [expr {double([$die xMax]) / $dbu}] $position] }
            south { set location [list $position 0] }
        }
        place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
        set position [expr {$position + $step}]
    }
}

proc ports {args} {
    set names {}
    foreach pattern $args {
        set matched {}
        foreach bterm [[ord::get_db_block] getBTerms] {
            if {[string match $pattern [$bterm getName]]} {
                lappend matched [$bterm getName]
            }
        }
        if {![llength $matched]} {
            utl::error FLW 913 "no port matches $pattern"
        }
        lappend names {*}[lsort -dictionary $matched]
    }
    return $names
}

set plan [macro_plan $core_width $core_height]
proc planned {pattern} {
    foreach entry $::plan_entries {
        if {[string match $pattern [[lindex $entry 0] getName]]} {
            return $entry
        }
    }
}
set ::plan_entries $plan

# pixel input on the west edge, centred on channel A
set channel_bottom [expr {$core_y + [lindex [planned u_bank2*] 4 3]}]
set channel_top [expr {$core_y + [lindex [planned u_bank0*] 4 1]}]
set names [ports pix_valid pix_ready pix_data*]
set step 1.26
set start [expr {($channel_bottom + $channel_top - $step * ([llength $names] - 1)) / 2}]
place_edge_pins $names west Metal3 $start $step

# result output on the east edge, below the result buffer's halo
set names [ports res_valid res_ready res_first res_last res_data*]
set res_bottom [expr {$core_y + [lindex [planned u_resbuf*] 4 1]}]
place_edge_pins [lreverse $names] east Metal3 [expr {$res_bottom - 5.0 - $step * ([llength $names] - 1)}] $step

# south edge east of the data memory: clocks on Metal4 first, then resets, the AHB port and scan
set south_x [expr {$core_x + [lindex [planned u_dmem*] 4 2] + 20.0}]
place_edge_pins {clk_core clk_fabric} south Metal4 $south_x 10.08
set names [ports rst_core_n rst_fabric_n ahb_hsel ahb_htrans* ahb_hwrite ahb_hsize* ahb_hready \
    ahb_haddr* ahb_hwdata* ahb_hreadyout ahb_hresp ahb_hrdata* ahb_irq scan_en scan_mode scan_in* scan_out*]
place_edge_pins $names south Metal2 [expr {$south_x + 30.0}] 1.92

# west column
set column_room [expr {[lindex [planned u_curblk*] 4 1] - [lindex [planned u_pmem*] 4 3]}]
set ucode_box [lindex [planned u_ucode*] 4]
utl::info FLW 915 [format "west column: %.2f um between the halos of the current block and the program memory,\
    %.2f um of it for the microcode memory with its halos" $column_room [expr {[lindex $ucode_box 3] - [lindex $ucode_box 1]}]]

# spare grid, counted before placement so that a shortfall stops the floorplan
if {$::env(SPARE_CELLS)} {
    source $::env(FLOW_SCRIPTS)/spare_plan.tcl
    report_spare_points [spare_points]
}

source_step_script scan_swap
