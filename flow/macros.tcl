source $::env(PROJECT_ROOT)/flow/plan.tcl

# DATA BUFFER
# Half 0 is mirrored so that its pins, on the macro's left edge, face the channel; half 1 stands as drawn.
# The north row is also flipped upside down, so that the clock, enable and address pins at the top of the pin
# edge sit at the channel's mouth, as they do in the south row. Their clock wire then stays short, because a
# long one does not speed up at the fast corner as the tree's cells do.
foreach inst $data_macros {
    lassign [bank_and_half $inst] bank half
    set x [expr {[bank_x $bank] + $half * ($data_width + $bank_channel)}]
    set orientation [data_orientation $bank $half]
    place_macro -macro_name [$inst getName] -location [list $x [bank_y $bank]] -orientation $orientation
    $inst setPlacementStatus FIRM
}

# TAG CONTEXT
set index 0
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $tag_macros] {
    set pair [expr {$index / 2}]
    set side [expr {$index % 2}]
    set x [expr {$tag_left + $pair * ($tag_pair_width + 2 * $halo) + $side * ($tag_width + $tag_channel)}]
    set orientation [expr {$side == 0 ? "MY" : "R0"}]
    place_macro -macro_name [$inst getName] -location [list $x $tag_bottom] -orientation $orientation
    $inst setPlacementStatus FIRM
    incr index
}

# HALOS
foreach inst [concat $data_macros $tag_macros] {
    set halo_dbu [expr {round($halo * $dbu)}]
    odb::dbBox_create $inst $halo_dbu $halo_dbu $halo_dbu $halo_dbu
}

# CHANNELS
# The pin channels carry only wires, so they get no cells, out to the edge of the macros' halos. Far ends of the east strips, away from the band,
# get soft blockages: buffers may still land there, but the placer does not fill them with logic.
proc blockage {x1 y1 x2 y2 args} {
    create_blockage -region [list $x1 $y1 $x2 $y2] {*}$args
}
for {set bank 0} {$bank < 4} {incr bank} {
    set x [expr {[bank_x $bank] + $data_width}]
    set y [bank_y $bank]
    blockage $x [expr {max($y - $halo, $core_bottom)}] [expr {$x + $bank_channel}] [expr {min($y + $data_height + $halo, $core_top)}]
}
for {set pair 0} {$pair < 2} {incr pair} {
    set x [expr {$tag_left + $pair * ($tag_pair_width + 2 * $halo) + $tag_width}]
    blockage $x [expr {$tag_bottom - $halo}] [expr {$x + $tag_channel}] [expr {$tag_bottom + $tag_height + $halo}]
}
set strip_left [expr {$core_left + $row_width}]
blockage $strip_left [expr {$north_row_y + $data_height / 2}] $core_right $core_top -soft
blockage $strip_left $core_bottom $core_right [expr {$south_row_y + $data_height / 2}] -soft
