source [file dirname [info script]]/read_corner.tcl
read_db $::env(DATABASE)
read_sdc $::env(SDC)
if {[info exists ::env(DAMAGE)] && $::env(DAMAGE) ne ""} {
    puts "clock: damaged by $::env(DAMAGE)"
    source $::env(DAMAGE)
}

# PARASITICS
# Extracted ones where the stage has them, else estimated as the tree was built, on M5.
set_propagated_clock [all_clocks]
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
    read_spef $::env(SPEF)
} else {
    source $::env(PROJECT_ROOT)/flow/setrc.tcl
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
}

# TREE
set clock_nets 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] eq "CLOCK"} { incr clock_nets }
}
puts "clock: corner $::env(CORNER), $clock_nets clock nets"

# ARRIVALS
# Every clk_core register and macro clock pin, late and early, in ps.
set out [open $::env(ARRIVALS) w]
foreach pin [all_registers -clock clk_core -clock_pins -edge_triggered] {
    set cell [get_property [get_property $pin instance] liberty_cell]
    puts $out [join [list [get_full_name $pin] [get_property $cell name] \
        [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]] "\t"]
}
close $out
puts "clock: arrivals written"
