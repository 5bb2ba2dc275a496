source $::env(PROJECT_ROOT)/flow/clock_util.tcl

# The flow sources this file inside a procedure, and the procedures below share these.
global sram_offset channel_buffer delay_buffer register_mean keep_outs halo core_middle

# SRAM SCHEDULE
# The macros are clocked 35 ps ahead of the registers, for their 50 ps input hold and their 218 ps read access.
# A branch of cells scales with the corner, so the one target lies between what the slow and fast corners
# give, and each macro's branch is sized to be nearest it at the worse of the two.
set sram_offset -35.0
set channel_buffer BUFx12f_ASAP7_75t_L
set delay_buffer BUFx4_ASAP7_75t_L

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
estimate_parasitics -placement
foreach scene {slow fast} {
    set register_mean($scene) [lindex [clock_spread [clock_register_pins clk_core] $scene] 0]
}

# TAPS
# Nets of the tree that lead to the clock gates' clock pins and are driven by a tree buffer, with their
# driver's place and slow-corner arrival.
set taps {}
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm CLK] getNet]
    while {$net ne "NULL" && ![dict exists $taps [$net getName]]} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} break
        set driver_inst [$driver getInst]
        lassign [$driver_inst getLocation] x y
        if {![string match BUF* [[$driver_inst getMaster] getName]]} break
        set arrival [clock_arrival [get_pins [$driver_inst getName]/[[$driver getMTerm] getName]] slow]
        dict set taps [$net getName] [list $net $x $y $arrival]
        set net [[$driver_inst findITerm A] getNet]
    }
}

# KEEP-OUTS
# Pin channels and macros with their halos, where no buffer can stand.
set keep_outs {}
foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} { lappend keep_outs [$blockage getBBox] }
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend keep_outs [$inst getBBox] }
}
set halo [expr {2 * $dbu}]
set core [$block getCoreArea]
set core_middle [expr {([$core yMin] + [$core yMax]) / 2}]

# Point nearest a pin, along its column toward the middle of the core, that lies clear of every keep-out.
proc clear_of_keep_outs {x y} {
    upvar #0 keep_outs keep_outs halo halo core_middle middle
    set moved 1
    while {$moved} {
        set moved 0
        foreach box $keep_outs {
            if {$x < [$box xMin] - $halo || $x > [$box xMax] + $halo} continue
            if {$y < [$box yMin] - $halo || $y > [$box yMax] + $halo} continue
            set y [expr {$y < $middle ? [$box yMax] + $halo + 1 : [$box yMin] - $halo - 1}]
            set moved 1
        }
    }
    return [list $x $y]
}

# Worse of the two corners' distance from the target.
proc schedule_error {pin} {
    upvar #0 register_mean mean sram_offset offset
    estimate_parasitics -placement
    set worst 0.0
    foreach scene {slow fast} {
        set worst [expr {max($worst, abs([clock_arrival $pin $scene] - $mean($scene) - $offset))}]
    }
    return $worst
}

# A branch from a tap to a macro's clock pin: a strong buffer beside the tap, which keeps the branch's wire off
# the tree, a second one at the mouth of the pin channel, and delay buffers ahead of the first while they bring
# the pin nearer the target, up to five. Returns the buffers and the error. The edits go through the timer's
# own commands, so that its graph stays in step.
proc build_branch {name tap tap_location location} {
    upvar #0 channel_buffer channel_buffer delay_buffer delay_buffer
    set pin [get_pins $name/clk]
    connect_pin $tap $pin
    set mouth [insert_buffer -buffer_cell $channel_buffer -load_pins $pin -location $location \
        -buffer_name ${name}_clock -net_name ${name}_clock]
    set head [insert_buffer -buffer_cell $channel_buffer -load_pins [get_pins [get_full_name $mouth]/A] \
        -location $tap_location -buffer_name ${name}_clock -net_name ${name}_clock]
    set buffers [list [get_full_name $mouth] [get_full_name $head]]
    set error [schedule_error $pin]
    while {[llength $buffers] < 7} {
        set delay [insert_buffer -buffer_cell $delay_buffer -load_pins [get_pins [get_full_name $head]/A] \
            -location $tap_location -buffer_name ${name}_clock -net_name ${name}_clock]
        set next_error [schedule_error $pin]
        if {$next_error >= $error} {
            remove_clock_buffer [get_full_name $delay]
            break
        }
        lappend buffers [get_full_name $delay]
        set error $next_error
    }
    return [list $buffers $error]
}

proc remove_branch {name buffers} {
    foreach buffer [lreverse $buffers] { remove_clock_buffer $buffer }
    set pin [get_pins $name/clk]
    disconnect_pin [get_nets -of_objects $pin] $pin
}

# BRANCHES
# Each macro takes the nearest tap that arrives early enough. A branch's head loads its tap and delays every
# register below it, which the tree was not balanced for, so a tap is taken only where its registers still
# arrive no later than the latest register did without the branches. Routed wires change the arrivals, so
# flow/eco.tcl sizes the branches again on extracted parasitics.
set register_latest [lindex [clock_spread [clock_register_pins clk_core] slow] 2]
set sram_buffers {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    set box [[$inst findITerm clk] getBBox]
    lassign [clear_of_keep_outs [$box xMin] [$box yMin]] x y
    set location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]

    set candidates {}
    dict for {tap_name tap} $taps {
        lassign $tap net tap_x tap_y arrival
        if {$arrival > $register_mean(slow) + $sram_offset - 80.0} continue
        lappend candidates [list [expr {abs($tap_x - $x) + abs($tap_y - $y)}] $tap_name \
            [list [expr {double($tap_x) / $dbu}] [expr {double($tap_y) / $dbu}]]]
    }
    if {![llength $candidates]} { error "no tap of the tree arrives early enough for $name" }
    set taken ""
    set least ""
    foreach candidate [lsort -real -index 0 $candidates] {
        lassign $candidate distance tap_name tap_location
        lassign [build_branch $name [get_nets $tap_name] $tap_location $location] buffers error
        estimate_parasitics -placement
        set late [expr {[latest_below [sta::sta_to_db_net [get_nets $tap_name]]] - $register_latest}]
        if {$late <= 0.0} {
            set taken $tap_name
            break
        }
        puts [format "sram_clock: %s not from %s, whose registers would arrive %.1f ps after the latest" $name $tap_name $late]
        remove_branch $name $buffers
        if {$least eq "" || $late < [lindex $least 0]} { set least [list $late $tap_name $tap_location] }
    }

    # Where every tap would delay its registers, the branch goes where that costs least.
    if {$taken eq ""} {
        lassign $least late taken tap_location
        lassign [build_branch $name [get_nets $taken] $tap_location $location] buffers error
        puts [format "sram_clock: %s from %s, the least late tap, %.1f ps" $name $taken $late]
    }
    lappend sram_buffers {*}$buffers
    set pin [get_pins $name/clk]
    puts [format "sram_clock: %s from %s, %d buffers, slow %+.1f ps, fast %+.1f ps" $name $taken [llength $buffers] \
        [expr {[clock_arrival $pin slow] - $register_mean(slow)}] [expr {[clock_arrival $pin fast] - $register_mean(fast)}]]
}
set_dont_touch [get_cells $sram_buffers]
detailed_placement
