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
# slower than they route. Each branch now takes, one at a time, the change that brings its macro's clock pin
# nearest the target at the worse of the two corners: a delay buffer ahead of the head buffer, one out, or an
# RVT head or channel buffer. RVT cells slow down more than LVT ones from the fast to the slow corner, which
# evens out a branch whose channel wire does not scale. A new buffer's wire is a few microns beside the
# head buffer, so the timer's unwired estimate of it holds.
set sram_offset -35.0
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

proc cell_of {instance} { get_property [get_lib_cells -of_objects [get_cells $instance]] name }

# Makes one change to a branch and returns what undoes it, or nothing if the change does not apply.
proc change_branch {change name head mouth} {
    lassign $change kind cell
    switch $kind {
        add {
            set block [ord::get_db_block]
            set location [lmap value [[$block findInst $head] getLocation] { expr {double($value) / [$block getDbUnitsPerMicron]} }]
            set buffer [insert_buffer -buffer_cell $cell -load_pins [get_pins $head/A] -location $location \
                -buffer_name ${name}_clock -net_name ${name}_clock]
            return [list remove_clock_buffer [get_full_name $buffer]]
        }
        remove {
            set ahead [clock_driver [get_pins $head/A]]
            if {![string match ${name}_clock* $ahead]} { return "" }
            set cell [cell_of $ahead]
            unset_dont_touch [get_cells $ahead]
            remove_clock_buffer $ahead
            return [list change_branch [list add $cell] $name $head $mouth]
        }
        rvt {
            set instance [expr {$cell eq "head" ? $head : $mouth}]
            set old [cell_of $instance]
            if {![string match *_L $old]} { return "" }
            replace_cell [get_cells $instance] [string range $old 0 end-1]R
            return [list replace_cell [get_cells $instance] $old]
        }
    }
}

set changes {{add BUFx4_ASAP7_75t_L} {add BUFx4_ASAP7_75t_R} {add BUFx2_ASAP7_75t_R} {remove} {rvt head} {rvt mouth}}
set macros [lmap inst [$block getInsts] { expr {[[$inst getMaster] isBlock] ? [$inst getName] : [continue]} }]

remove_fillers
global_route -start_incremental
set changed 0
foreach name $macros {
    set pin [get_pins $name/clk]
    set mouth [clock_driver $pin]
    set head [clock_driver [get_pins $mouth/A]]
    unset_dont_touch [get_cells [list $head $mouth]]
    set before [format "slow %+.1f ps, fast %+.1f ps" [expr {[clock_arrival $pin slow] - $register_mean(slow)}] \
        [expr {[clock_arrival $pin fast] - $register_mean(fast)}]]
    set error [schedule_error $pin]
    set made {}
    while {[llength $made] < 6} {
        set best ""
        foreach change $changes {
            set undo [change_branch $change $name $head $mouth]
            if {$undo eq ""} continue
            set next_error [schedule_error $pin]
            {*}$undo
            if {$next_error < $error - 0.5 && ($best eq "" || $next_error < [lindex $best 1])} {
                set best [list $change $next_error]
            }
        }
        if {$best eq ""} break
        change_branch [lindex $best 0] $name $head $mouth
        set error [lindex $best 1]
        lappend made [lindex $best 0]
    }
    set branch [list $head $mouth]
    for {set ahead [clock_driver [get_pins $head/A]]} {[string match ${name}_clock* $ahead]} {set ahead [clock_driver [get_pins $ahead/A]]} {
        lappend branch $ahead
    }
    set_dont_touch [get_cells $branch]
    incr changed [llength $made]
    puts [format "eco: %s from %s by %s to slow %+.1f ps, fast %+.1f ps" $name $before \
        [expr {[llength $made] ? [join $made ", "] : "no change"}] \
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
puts "eco: $changed changes on the SRAM branches"
