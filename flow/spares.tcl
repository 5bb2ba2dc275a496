set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
proc microns {value} { expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]} }

# SPARE GROUP
# The library has no 2:1 mux, so an AO22 with one of the group's inverters on its select stands in for one.
set group_masters {
    INVx2_ASAP7_75t_R INVx2_ASAP7_75t_R NAND2x1_ASAP7_75t_R NAND2x1_ASAP7_75t_R NOR2x1_ASAP7_75t_R
    NOR2x1_ASAP7_75t_R AOI21x1_ASAP7_75t_R AOI22x1_ASAP7_75t_R AO22x1_ASAP7_75t_R BUFx2_ASAP7_75t_R
    BUFx2_ASAP7_75t_R SDFHx1_ASAP7_75t_R
}
set tie_master [$db findMaster TIELOx1_ASAP7_75t_R]
set group_area [expr {double([$tie_master getWidth]) * [$tie_master getHeight]}]
foreach name $group_masters {
    set master [$db findMaster $name]
    if {$master eq "NULL"} { error "spares: no master $name" }
    set group_area [expr {$group_area + double([$master getWidth]) * [$master getHeight]}]
}

# GROUP COUNT
# The groups take SPARE_AREA_PCT of the standard-cell area that global placement leaves.
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP" || [string match TAPCELL* [$master getName]]} continue
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
}
set groups [expr {int(round($cell_area * $::env(SPARE_AREA_PCT) / 100.0 / $group_area))}]

# FREE POINTS
# Candidate points on a fine grid over the core, outside the macros with their halos and the hard
# blockages of the pin channels.
set keep_outs {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set halo [expr {round(4.0 * $dbu)}]
    lappend keep_outs [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
        [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
}
foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} continue
    set box [$blockage getBBox]
    lappend keep_outs [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
proc free_point {x y} {
    foreach box $::keep_outs {
        lassign $box x1 y1 x2 y2
        if {$x >= $x1 && $x <= $x2 && $y >= $y1 && $y <= $y2} { return 0 }
    }
    return 1
}
set ::keep_outs $keep_outs

set core [$block getCoreArea]
set margin [expr {round(3.0 * $dbu)}]
set step [expr {round(6.0 * $dbu)}]
set candidates {}
for {set y [expr {[$core yMin] + $margin}]} {$y < [$core yMax] - $margin} {incr y $step} {
    for {set x [expr {[$core xMin] + $margin}]} {$x < [$core xMax] - $margin - 4 * $margin} {incr x $step} {
        if {[free_point $x $y]} { lappend candidates [list $x $y] }
    }
}

# GRID AND LOGIC
# Three fifths of the groups spread evenly over the free points, and the rest among the cells of the
# completion parser and the release engine, where fixes are likeliest.
set grid_groups [expr {int(round(0.6 * $groups))}]
set points {}
set stride [expr {double([llength $candidates]) / $grid_groups}]
for {set index 0} {$index < $grid_groups} {incr index} {
    lappend points [lindex $candidates [expr {int(($index + 0.5) * $stride)}]]
}
set unit_groups [expr {$groups - $grid_groups}]
set units {u_cpl_parse u_release}
for {set unit 0} {$unit < [llength $units]} {incr unit} {
    set prefix [lindex $units $unit]
    set cells {}
    foreach inst [$block getInsts] {
        if {[string match $prefix.* [$inst getName]] && [$inst isPlaced]} {
            lassign [$inst getLocation] x y
            if {[free_point $x $y]} { lappend cells [list $x $y] }
        }
    }
    if {![llength $cells]} { error "spares: no placed cell of $prefix" }
    set cells [lsort -integer -index 0 $cells]
    set count [expr {$unit == 0 ? $unit_groups / 2 : $unit_groups - $unit_groups / 2}]
    set stride [expr {double([llength $cells]) / $count}]
    for {set index 0} {$index < $count} {incr index} {
        lappend points [lindex $cells [expr {int(($index + 0.5) * $stride)}]]
    }
}

# GROUPS
# Every input is tied low by the group's own tie cell. Gates and ties are kept from repair, flops are not,
# because a dont_touch flop stops the tree builder.
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set group 0
foreach point $points {
    lassign $point x y
    set y [expr {[$core yMin] + (($y - [$core yMin]) / $row_height) * $row_height}]
    set prefix spare_$group
    set tie [odb::dbInst_create $block $tie_master ${prefix}_tie]
    set tied [odb::dbNet_create $block ${prefix}_low]
    [$tie findITerm L] connect $tied
    $tie setLocation $x $y
    $tie setPlacementStatus PLACED
    $tie setDoNotTouch 1
    set x [expr {$x + [$tie_master getWidth]}]
    set cell 0
    foreach name $group_masters {
        set master [$db findMaster $name]
        set inst [odb::dbInst_create $block $master ${prefix}_$cell]
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} { $iterm connect $tied }
        }
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        if {![$master isSequential]} { $inst setDoNotTouch 1 }
        set x [expr {$x + [$master getWidth]}]
        incr cell
    }
    $tied setDoNotTouch 1
    incr group
}
global_connect

puts [format "spares: %d groups of %d cells, %.1f um2, %.2f%% of %.1f um2 of standard cells, %d on the grid, %d in the parser and release engine" \
    $group [expr {[llength $group_masters] + 1}] [expr {$group * $group_area / $dbu / $dbu}] \
    [expr {100.0 * $group * $group_area / $cell_area}] [expr {$cell_area / $dbu / $dbu}] $grid_groups $unit_groups]
