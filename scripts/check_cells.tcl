read_db $::env(DATABASE)
if {[info exists ::env(DAMAGE)] && $::env(DAMAGE) ne ""} {
    puts "cells: damaged by $::env(DAMAGE)"
    source $::env(DAMAGE)
}

set block [ord::get_db_block]
set failures {}
proc microns {value} { expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]} }
proc area {master} { expr {[microns [$master getWidth]] * [microns [$master getHeight]]} }

# LIMITS
set hold_share_limit 10.0
set slvt_share_limit 32.0
set utilization_target 52.0
set utilization_tolerance 4.0
set aspect_target 1.5

# CELLS
# Standard cells without fill, decap and taps, as sign-off counts cell area. Hold repair names its
# buffers hold<N>.
set cell_area 0.0
set cells 0
set hold_area 0.0
set hold_cells 0
set slvt_cells 0
set used_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[string match FILLER* $name] || [string match DECAP* $name]} continue
    set used_area [expr {$used_area + [area $master]}]
    if {[$master isBlock] || [string match TAPCELL* $name]} continue
    set cell_area [expr {$cell_area + [area $master]}]
    incr cells
    if {[regexp {^hold[0-9]+$} [$inst getName]]} {
        set hold_area [expr {$hold_area + [area $master]}]
        incr hold_cells
    }
    if {[string match *_ASAP7_75t_SL $name]} { incr slvt_cells }
}
if {$cells == 0} {
    puts "check cells: FAIL no standard cell in $::env(DATABASE)"
    exit 1
}

set hold_share [expr {100.0 * $hold_area / $cell_area}]
puts [format "cells: %d hold buffers, %.1f um2 of %.1f um2 of standard cells (%.2f%%)" \
    $hold_cells $hold_area $cell_area $hold_share]
if {$hold_share > $hold_share_limit} {
    lappend failures [format "hold buffers %.2f%% of standard-cell area, limit %.0f%%" $hold_share $hold_share_limit]
}

set slvt_share [expr {100.0 * $slvt_cells / $cells}]
puts [format "cells: %d SLVT of %d standard cells (%.2f%%)" $slvt_cells $cells $slvt_share]
if {$slvt_share > $slvt_share_limit} {
    lappend failures [format "SLVT %.2f%% of cells, limit %.0f%%" $slvt_share $slvt_share_limit]
}

# OUTLINE AND UTILIZATION
# Cells, taps and macros over the core, as sign-off counts it.
set die [$block getDieArea]
set core [$block getCoreArea]
set aspect [expr {double([$die dy]) / [$die dx]}]
set utilization [expr {100.0 * $used_area / ([microns [$core dx]] * [microns [$core dy]])}]
puts [format "cells: die %.1f x %.1f um, height over width %.3f, utilization %.1f%%" \
    [microns [$die dx]] [microns [$die dy]] $aspect $utilization]
if {abs($aspect - $aspect_target) > 0.01 * $aspect_target} {
    lappend failures [format "outline %.3f times taller than wide, not %.1f" $aspect $aspect_target]
}
if {abs($utilization - $utilization_target) > $utilization_tolerance} {
    lappend failures [format "utilization %.1f%%, target %.0f%% within %.0f" $utilization $utilization_target $utilization_tolerance]
}

puts [format "figure hold_buffer_share_pct %.2f" $hold_share]
puts [format "figure slvt_share_pct %.2f" $slvt_share]
puts [format "figure utilization_pct %.1f" $utilization]
if {[llength $failures]} {
    puts "check cells: FAIL [join $failures {; }]"
    exit 1
}
puts [format "check cells: pass hold buffers %.2f%% of standard-cell area, SLVT %.2f%% of cells, utilization %.1f%%, outline %.3f" \
    $hold_share $slvt_share $utilization $aspect]
