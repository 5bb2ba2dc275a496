set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# AREA AFTER SCAN INSERTION
# Each DFFHQN is counted at the size of its SDFH twin, which replaces it right after the floorplan.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[regexp {^DFFHQNx([0-9])_ASAP7_75t_(R|L|SL)$} [$master getName] -> drive vt]} {
        set master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    }
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

# CORE AND DIE
# The core is sized for the target utilization with height = aspect x width, then snapped to whole sites
# and rows. The die adds a margin of four rows on every side for the supply mesh and the pins.
foreach lib [$db getLibs] {
    set site [$lib findSite $::env(PLACE_SITE)]
    if {$site ne "NULL"} break
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]
set core_area [expr {($cell_area + $macro_area) / $::env(CORE_UTILIZATION_TARGET)}]
set core_width [expr {sqrt($core_area / $::env(CORE_ASPECT))}]
set core_width [expr {round($core_width / $site_width) * $site_width}]
set core_height [expr {round($::env(CORE_ASPECT) * $core_width / $row_height) * $row_height}]
set margin [expr {4 * $row_height}]
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]

set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
unset -nocomplain ::env(CORE_UTILIZATION)

puts [format "outline: cells %.1f um2 with scan flops, macros %.1f um2, core %.3f x %.3f um, die %.3f x %.3f um, utilization %.2f%%" \
    $cell_area $macro_area $core_width $core_height $die_width $die_height \
    [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
