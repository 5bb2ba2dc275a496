source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_routed.odb 5_route.sdc
source $::env(PROJECT_ROOT)/flow/clock_util.tcl
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# EXTRACTED PARASITICS
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_routed.spef
foreach scene {slow fast} {
    read_spef -corner $scene $::env(RESULTS_DIR)/5_routed.spef
}

# SRAM SCHEDULE
# The branches were sized on estimated wires, which make the long wires into the north row's pin channels
# slower than they route. Delay buffers are added ahead of each branch's head buffer, or taken out, while
# that brings the macro's clock pin nearer the target at the worse of the two corners. A new buffer's
# wire is a few microns beside the head buffer, so the timer's unwired estimate of it holds.
set sram_offset -35.0
set delay_buffers {BUFx4_ASAP7_75t_L BUFx2_ASAP7_75t_R}
foreach scene {slow fast} {
    set register_mean($scene) [lindex [clock_spread [clock_register_pins clk_core] $scene] 0]
}

proc schedule_error {pin} {
    upvar #0 register_mean mean sram_offset offset
    set worst 0.0
    foreach scene {slow fast} {
        set worst [expr {max($worst, abs([clock_arrival $pin $scene] - $mean($scene) - $offset))}]
    }
    return $worst
}

set macros [lmap inst [$block getInsts] { expr {[[$inst getMaster] isBlock] ? [$inst getName] : [continue]} }]

remove_fillers
global_route -start_incremental
set changed 0
foreach name $macros {
    set pin [get_pins $name/clk]
    set mouth [clock_driver $pin]
    set head [clock_driver [get_pins $mouth/A]]
    set error [schedule_error $pin]
    set added 0
    unset_dont_touch [get_cells $head]

    # Later first: a delay buffer ahead of the head, the smaller step too where the larger overshoots.
    set location [lmap value [[$block findInst $head] getLocation] { expr {double($value) / [$block getDbUnitsPerMicron]} }]
    set improved 1
    while {$improved && $added < 6} {
        set improved 0
        foreach cell $delay_buffers {
            set delay [get_full_name [insert_buffer -buffer_cell $cell -load_pins [get_pins $head/A] \
                -location $location -buffer_name ${name}_clock -net_name ${name}_clock]]
            set next_error [schedule_error $pin]
            if {$next_error < $error} {
                set_dont_touch [get_cells $delay]
                set error $next_error
                incr added
                set improved 1
                break
            }
            remove_clock_buffer $delay
        }
    }

    # Else earlier: the delay buffers that the tree stage put ahead of the head come out.
    set removed 0
    while {!$added} {
        set ahead [clock_driver [get_pins $head/A]]
        if {![string match ${name}_clock* $ahead]} break
        set cell [get_property [get_lib_cells -of_objects [get_cells $ahead]] name]
        unset_dont_touch [get_cells $ahead]
        remove_clock_buffer $ahead
        set next_error [schedule_error $pin]
        if {$next_error < $error} {
            set error $next_error
            incr removed
            continue
        }
        set_dont_touch [insert_buffer -buffer_cell $cell -load_pins [get_pins $head/A] \
            -location $location -buffer_name ${name}_clock -net_name ${name}_clock]
        break
    }
    set_dont_touch [get_cells $head]
    incr changed [expr {$added + $removed}]
    puts [format "eco: %s %+d delay buffers, slow %+.1f ps, fast %+.1f ps" $name [expr {$added - $removed}] \
        [expr {[clock_arrival $pin slow] - $register_mean(slow)}] [expr {[clock_arrival $pin fast] - $register_mean(fast)}]]
}

# TIMING
# What routing left, on the extracted wires. These are sign-off's own, so the margins of the earlier
# stages are not kept.
repair_timing -setup_margin 0 -hold_margin 0 -verbose
detailed_placement
global_route -end_incremental

# ROUTING
detailed_route -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt -verbose 1
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_route.sdc
puts "eco: $changed buffers changed on the SRAM branches"
