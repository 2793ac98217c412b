source $::env(FLOW_SCRIPTS)/layout_plan.tcl

# standard cell area once every flop has its scan twin
set db [ord::get_db]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set cell_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set name [$master getName]
    if {[string match sg13g2_df* $name]} {
        set twin [$db findMaster sg13g2_s[string range $name 7 end]]
        if {$twin ne "NULL"} {
            set master $twin
        }
    }
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
utl::info FLW 920 "scan-mapped standard cell area [format %.0f $cell_area] um2"

# a stand-in netlist is sized as the planned design
if {[info exists ::env(PLANNED_CELL_AREA)] && $::env(PLANNED_CELL_AREA) ne ""} {
    set cell_area $::env(PLANNED_CELL_AREA)
    utl::warn FLW 921 "core sized for PLANNED_CELL_AREA = $cell_area um2, not for this netlist"
}

# die height at which the cells fill the target share of the free area, width 1.4 times the height
set target $::env(CORE_UTILIZATION_TARGET)
set needed [expr {$cell_area / $target}]
set low 400.0
set high 4000.0
for {set step 0} {$step < 50} {incr step} {
    set die_height [expr {($low + $high) / 2}]
    set core_width [expr {1.4 * $die_height - 2 * $::plan(margin_x)}]
    set core_height [expr {$die_height - 2 * $::plan(margin_y)}]
    # a die too small to hold the memories counts as too small
    if {[catch {free_core_area $core_width $core_height} free] || $free < $needed} {
        set low $die_height
    } else {
        set high $die_height
    }
}

# a drop-in layout keeps the outline of the abstract that it replaces
if {[info exists ::env(OUTLINE_LEF)] && $::env(OUTLINE_LEF) ne ""} {
    set lef [open $::env(OUTLINE_LEF)]
    set found [regexp -line {^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;} [read $lef] -> die_width die_height]
    close $lef
    if {!$found} {
        utl::error FLW 923 "no SIZE in $::env(OUTLINE_LEF)"
    }
    utl::info FLW 924 [format "outline of %s, %.2f x %.2f um, in place of a die %.2f um high" \
        $::env(OUTLINE_LEF) $die_width $die_height [expr {$core_height + 2 * $::plan(margin_y)}]]
    set core_width [expr {$die_width - 2 * $::plan(margin_x)}]
    set core_height [expr {$die_height - 2 * $::plan(margin_y)}]
}

# an outline frozen with the RTL is kept when the netlist changes, since a die sized anew could grow
# by a step of the keep-out's grid
if {[info exists ::env(DIE_OUTLINE)] && $::env(DIE_OUTLINE) ne ""} {
    if {[llength $::env(DIE_OUTLINE)] != 2 || ![string is double -strict [lindex $::env(DIE_OUTLINE) 0]]
        || ![string is double -strict [lindex $::env(DIE_OUTLINE) 1]]} {
        utl::error FLW 925 "DIE_OUTLINE is '$::env(DIE_OUTLINE)', not a width and a height"
    }
    lassign $::env(DIE_OUTLINE) die_width die_height
    utl::info FLW 926 [format "frozen outline %.2f x %.2f um, in place of a die %.2f um high" \
        $die_width $die_height [expr {$core_height + 2 * $::plan(margin_y)}]]
    set core_width [expr {$die_width - 2 * $::plan(margin_x)}]
    set core_height [expr {$die_height - 2 * $::plan(margin_y)}]
}

# whole sites and rows; the tolerance keeps an outline that is already on the grid
set core_width [expr {ceil($core_width / $::plan(site_width) - 1e-6) * $::plan(site_width)}]
set core_height [expr {ceil($core_height / $::plan(row_height) - 1e-6) * $::plan(row_height)}]

# keep-out edges on whole sites and rows. With the keep-out's west edge between two sites, the grid
# cut the Metal1 rails back from it to an end off the manufacturing grid, which the router counted
# as 138 violations on a first layout of vpe_w8k
if {$::env(KEEPOUT_ON_GRID) && $::env(OUTLINE_LEF) eq "" && $::env(DIE_OUTLINE) eq ""} {
    proc whole_share {count share} {
        set part [expr {$count * $share}]
        expr {abs($part - round($part)) < 1e-6}
    }
    set margin_sites [expr {round(2 * $::plan(margin_x) / $::plan(site_width))}]
    set margin_rows [expr {round(2 * $::plan(margin_y) / $::plan(row_height))}]
    set sites [expr {round($core_width / $::plan(site_width))}]
    while {![whole_share [expr {$sites + $margin_sites}] $::plan(keepout_width_share)]} {
        incr sites
    }
    set rows [expr {round($core_height / $::plan(row_height))}]
    while {![whole_share [expr {$rows + $margin_rows}] $::plan(keepout_height_share)]} {
        incr rows
    }
    set core_width [expr {$sites * $::plan(site_width)}]
    set core_height [expr {$rows * $::plan(row_height)}]
}
set die_width [expr {$core_width + 2 * $::plan(margin_x)}]
set die_height [expr {$core_height + 2 * $::plan(margin_y)}]
set free [free_core_area $core_width $core_height]
utl::info FLW 922 [format "die %.2f x %.2f um (ratio %.3f), core %.2f x %.2f um, free %.0f um2, utilization %.1f%%" \
    $die_width $die_height [expr {$die_width / $die_height}] $core_width $core_height $free [expr {100 * $cell_area / $free}]]

set ::env(DIE_AREA) [list 0 0 $die_width $die_height]
set ::env(CORE_AREA) [list $::plan(margin_x) $::plan(margin_y) \
    [expr {$die_width - $::plan(margin_x)}] [expr {$die_height - $::plan(margin_y)}]]
