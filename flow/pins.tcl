source $::env(PROJECT_ROOT)/flow/plan.tcl

# Ports in order, with buses from the highest bit down.
proc ports {patterns} {
    set names {}
    foreach pattern $patterns {
        set matched [lsort -dictionary -decreasing [lmap term [[ord::get_db_block] getBTerms] {
            set name [$term getName]
            if {![string match $pattern $name]} continue
            set name
        }]]
        if {![llength $matched]} { error "no port matches $pattern" }
        lappend names {*}$matched
    }
    return $names
}

# Spreads the ports evenly from one point to another along an edge.
proc spread {names layer x1 y1 x2 y2} {
    set count [llength $names]
    set index 0
    foreach name $names {
        set share [expr {($index + 0.5) / $count}]
        place_pin -pin_name $name -layer $layer -force_to_die_boundary \
            -location [list [expr {$x1 + $share * ($x2 - $x1)}] [expr {$y1 + $share * ($y2 - $y1)}]]
        incr index
    }
}

# WEST
# Completions and request headers over the band's height, with clk_core and its reset in the middle.
set west [ports {hdr_data* hdr_valid hdr_ready cpl_tready cpl_tvalid cpl_sop* cpl_eop\\\[* cpl_eop_dw0* cpl_eop_dw1* cpl_tdata*}]
set middle [expr {[llength $west] / 2}]
set pitch [expr {($band_top - $band_bottom) / ([llength $west] + 2)}]
set centre [expr {$die_height / 2}]
spread [lrange $west 0 [expr {$middle - 1}]] M4 0 $band_top 0 [expr {$centre + $pitch}]
place_pin -pin_name clk_core -layer M4 -force_to_die_boundary -location [list 0 $centre]
place_pin -pin_name rst_core_n -layer M4 -force_to_die_boundary -location [list 0 [expr {$centre - $pitch}]]
spread [lrange $west $middle end] M4 0 [expr {$centre - 2 * $pitch}] 0 $band_bottom

# EAST
# Requests and released data over the band's height.
set east [ports {req_addr* req_len* req_queue* req_valid req_ready rel_tready rel_tvalid rel_tlast rel_tuser* rel_tkeep* rel_tdata*}]
spread $east M4 $die_width $band_top $die_width $band_bottom

# NORTH
# AHB port and its clock and reset over the east strip, in the north-east corner.
set north [ports {clk_fab rst_fab_n ahb_*}]
spread $north M5 [expr {$core_left + $row_width + $halo}] $die_height $core_right $die_height

# SOUTH
# Each chain's input and output side by side, spread along the edge, with the scan clock and controls in
# the middle.
set south {}
for {set chain 0} {$chain < 16} {incr chain} {
    if {$chain == 8} { lappend south clk_scan scan_mode scan_en }
    lappend south scan_in\[$chain\] scan_out\[$chain\]
}
spread $south M5 $core_left 0 $core_right 0
