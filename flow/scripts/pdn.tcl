# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rails and the TopMetal1 straps, which are the block's supply pins
# the stacks made here at each rail crossing are replaced by pdn_rails.tcl with stacks that land on Metal5 between reserved tracks
# the pitch is fitted to the core, close to 38.4 um, so that straps of both nets stand 8.64 um inside
# its east and west edges and no rail runs far past its last strap
set strap_width 2.2
set strap_edge 8.64
set core_width [expr {double([[[ord::get_db_block] getCoreArea] dx]) / [[ord::get_db_block] getDbUnitsPerMicron]}]
set strap_pairs [expr {round(($core_width - 2 * $strap_edge) / 38.4 + 0.5)}]
set strap_pitch [expr {0.01 * round(($core_width - 2 * $strap_edge) / ($strap_pairs - 0.5) / 0.01)}]
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $strap_width -pitch $strap_pitch -offset $strap_edge \
    -spacing [expr {$strap_pitch / 2 - $strap_width}]
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# memories: Metal5 straps across their Metal4 supply pins, each centred in a free band between two reserved tracks
source $::env(FLOW_SCRIPTS)/reserved_tracks.tcl
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
lassign [reserved_metal5_pattern [ord::get_db_block]] first_reserved reserved_pitch
set band [expr {double($reserved_pitch) / $dbu}]
set band_centre [expr {fmod(double($first_reserved) / $dbu + $band / 2, $band)}]
set mem_width 0.98
set mem_pitch [expr {6 * $band}]
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set bottom [expr {double([[$inst getBBox] yMin]) / $dbu}]
    set first_centre [expr {$band_centre + (floor(($bottom - $band_centre) / $band) + 2) * $band}]
    set grid memory_[string map {. _ / _} [$inst getName]]
    define_pdn_grid -macro -name $grid -instances "^[string map {. \\.} [$inst getName]]\$" -voltage_domains CORE
    add_pdn_stripe -grid $grid -layer Metal5 -width $mem_width -pitch $mem_pitch \
        -offset [expr {$first_centre - $bottom}] -spacing [expr {$mem_pitch / 2 - $mem_width}]
    add_pdn_connect -grid $grid -layers {Metal4 Metal5}
    add_pdn_connect -grid $grid -layers {Metal5 TopMetal1}
}

