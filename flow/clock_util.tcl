# Rising-edge arrival of clk_core at a pin, midway between early and late, as sign-off takes it; empty if the
# clock does not reach the pin.
proc clock_arrival {pin scene {clock clk_core}} {
    with_output_to_variable text { report_arrival -scene $scene -digits 3 $pin }
    if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} { return "" }
    expr {($early + $late) / 2}
}

# Register clock pins of a clock, without macros and clock gates, which sign-off leaves out of the mean too.
proc clock_register_pins {clock} {
    set pins {}
    foreach pin [all_registers -clock $clock -rise_clock $clock -edge_triggered -clock_pins] {
        set master [[sta::sta_to_db_inst [$pin instance]] getMaster]
        if {[$master isBlock] || [string match ICG* [$master getName]]} continue
        lappend pins $pin
    }
    return $pins
}

# {mean earliest latest} of the mid arrivals at the pins.
proc clock_spread {pins scene {clock clk_core}} {
    set arrivals {}
    foreach pin $pins {
        set arrival [clock_arrival $pin $scene $clock]
        if {$arrival ne ""} { lappend arrivals $arrival }
    }
    if {![llength $arrivals]} { return {} }
    list [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}] \
        [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]
}

# Instance that drives a pin's net.
proc clock_driver {pin} {
    get_full_name [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]]
}

# Takes a buffer out of a clock branch and joins its loads to its input net. The edits go through the timer's
# own commands, so that its graph stays in step.
proc remove_clock_buffer {buffer} {
    set input_net [get_nets -of_objects [get_pins $buffer/A]]
    set output_net [get_nets -of_objects [get_pins $buffer/Y]]
    set loads [get_pins -of_objects $output_net -filter "direction == input"]
    disconnect_pin $output_net -all
    delete_instance [get_cells $buffer]
    delete_net $output_net
    foreach load $loads { connect_pin $input_net $load }
}

# Register clock pins below a clock net, through buffers, inverters and clock gates.
proc registers_below {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[[$inst getMaster] isBlock]} continue
        if {[string match ICG* $master]} {
            set output [[$inst findITerm GCLK] getNet]
        } elseif {[regexp {^(BUF|INV)} $master]} {
            set output [[$inst findITerm Y] getNet]
        } else {
            if {[$iterm isClocked]} { lappend pins "[$inst getName]/[[$iterm getMTerm] getName]" }
            continue
        }
        if {$output ne "NULL"} { lappend pins {*}[registers_below $output] }
    }
    return $pins
}

# Latest slow-corner mid arrival among the registers below a clock net.
proc latest_below {net} {
    set latest -1e9
    foreach pin [registers_below $net] {
        set arrival [clock_arrival [get_pins $pin] slow]
        if {$arrival ne "" && $arrival > $latest} { set latest $arrival }
    }
    return $latest
}
