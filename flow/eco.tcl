source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_routed.odb 5_route.sdc
source $::env(PROJECT_ROOT)/flow/clock_util.tcl
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# EXTRACTED PARASITICS
# The layout tool's own extraction gave clock nets about a sixth more capacitance than sign-off's, which put
# shift-mode hold paths from the north inputs 7 ps more optimistic at FF. The wires are therefore extracted
# from a DEF of the routed block by the tool that EXTRACT_RUN names, as sign-off extracts them.
write_def $::env(RESULTS_DIR)/5_routed.def
set ::env(EXTRACT_DEF) $::env(RESULTS_DIR)/5_routed.def
set ::env(EXTRACT_SPEF) $::env(RESULTS_DIR)/5_routed.spef
exec {*}$::env(EXTRACT_RUN) $::env(PROJECT_ROOT)/flow/extract.tcl > $::env(LOG_DIR)/5_extract.log 2>@1
foreach scene {slow fast} {
    read_spef -corner $scene $::env(RESULTS_DIR)/5_routed.spef
}

# PORT BUDGETS
# The budgets count from the registers' mean clock arrival, which moves from the tree's estimate to the
# extracted wires, so the constraints are read again, as sign-off reads them on the final layout.
set ::clock_tree_built 1
source $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

# SRAM SCHEDULE
# The branches were sized on estimated wires. Each branch is now set, on extracted wires, to the delay buffers
# ahead of its head buffer and the sizes and thresholds of its head and channel buffers that bring its macro's
# clock pin nearest the target at the worse of the two corners. RVT cells slow down more than LVT ones from
# the fast to the slow corner, and a wire not at all, so their mix sets the ratio between the corners as well
# as the delay. A delay buffer's wire is a few microns beside the head buffer, so the timer's unwired
# estimate of it holds. A choice that loads the tap so that a register below it arrives after the latest
# register does now is refused, since that widens the skew.
set sram_offset -35.0
foreach scene {slow fast} {
    set register_mean($scene) [lindex [clock_spread [clock_register_pins clk_core] $scene] 0]
}
set register_latest [lindex [clock_spread [clock_register_pins clk_core] slow] 2]

proc schedule_error {pin} {
    upvar #0 register_mean mean sram_offset offset
    set worst 0.0
    foreach scene {slow fast} {
        set worst [expr {max($worst, abs([clock_arrival $pin $scene] - $mean($scene) - $offset))}]
    }
    return $worst
}

proc offsets {pin} {
    upvar #0 register_mean mean
    format "slow %+.1f ps, fast %+.1f ps" [expr {[clock_arrival $pin slow] - $mean(slow)}] \
        [expr {[clock_arrival $pin fast] - $mean(fast)}]
}

proc cell_of {instance} { get_property [get_lib_cells -of_objects [get_cells $instance]] name }

# Delay buffers ahead of a branch's head buffer, nearest the head first.
proc delay_buffers {name head} {
    set buffers {}
    for {set ahead [clock_driver [get_pins $head/A]]} {[string match ${name}_clock* $ahead]} {set ahead [clock_driver [get_pins $ahead/A]]} {
        lappend buffers $ahead
    }
    return $buffers
}

proc set_delays {name head cells} {
    set block [ord::get_db_block]
    foreach buffer [delay_buffers $name $head] {
        unset_dont_touch [get_cells $buffer]
        remove_clock_buffer $buffer
    }
    set location [lmap value [[$block findInst $head] getLocation] { expr {double($value) / [$block getDbUnitsPerMicron]} }]
    foreach cell $cells {
        insert_buffer -buffer_cell $cell -load_pins [get_pins $head/A] -location $location \
            -buffer_name ${name}_clock -net_name ${name}_clock
    }
}

set delay_choices {{} BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_R BUFx4_ASAP7_75t_L BUFx4_ASAP7_75t_R
    {BUFx4_ASAP7_75t_L BUFx2_ASAP7_75t_R} {BUFx4_ASAP7_75t_R BUFx2_ASAP7_75t_R} {BUFx4_ASAP7_75t_R BUFx4_ASAP7_75t_R}}
set head_choices {BUFx4_ASAP7_75t_L BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_L BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_L BUFx12f_ASAP7_75t_R}
set mouth_choices {BUFx8_ASAP7_75t_L BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_L BUFx12f_ASAP7_75t_R}
set macros [lmap inst [$block getInsts] { expr {[[$inst getMaster] isBlock] ? [$inst getName] : [continue]} }]

remove_fillers
global_route -start_incremental
foreach name $macros {
    set pin [get_pins $name/clk]
    set mouth [clock_driver $pin]
    set head [clock_driver [get_pins $mouth/A]]
    unset_dont_touch [get_cells [list $head $mouth]]
    set before [offsets $pin]
    set first [lindex [concat [list $head] [delay_buffers $name $head]] end]
    set tap [sta::sta_to_db_net [get_nets -of_objects [get_pins $first/A]]]
    set delays [lreverse [lmap buffer [delay_buffers $name $head] { cell_of $buffer }]]
    set best [list [schedule_error $pin] $delays [cell_of $head] [cell_of $mouth]]
    foreach delays [concat [list $delays] $delay_choices] {
        set_delays $name $head $delays
        foreach head_cell $head_choices {
            replace_cell [get_cells $head] $head_cell
            foreach mouth_cell $mouth_choices {
                replace_cell [get_cells $mouth] $mouth_cell
                set error [schedule_error $pin]
                if {$error < [lindex $best 0] - 0.1 && [latest_below $tap] <= $register_latest} {
                    set best [list $error $delays $head_cell $mouth_cell]
                }
            }
        }
    }
    lassign $best error delays head_cell mouth_cell
    set_delays $name $head $delays
    replace_cell [get_cells $head] $head_cell
    replace_cell [get_cells $mouth] $mouth_cell
    set_dont_touch [get_cells [concat [list $head $mouth] [delay_buffers $name $head]]]
    puts [format "eco: %s from %s to %s, %s head, %s channel buffer, delays: %s" $name $before [offsets $pin] \
        $head_cell $mouth_cell [expr {[llength $delays] ? [join $delays ", "] : "none"}]]
}

# TIMING
# What routing left, on the extracted wires. Hold keeps the earlier stages' margin of 8 ps, since sign-off's
# extraction has read north-input hold paths in the shift mode up to 7.1 ps worse than this one.
repair_timing -setup_margin 0 -hold_margin 8 -verbose
detailed_placement
global_route -end_incremental

# ROUTING
detailed_route -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt -verbose 1
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_route.sdc
