# The flow sources these inside a procedure, and the procedures below share them.
global scan_domain

# DOMAINS
# clk_scan reaches both domains through the clock muxes, so a flop's domain is the functional clock that
# reaches it.
proc scan_domains {} {
    global scan_domain
    array unset scan_domain
    foreach clock {clk_core clk_fab} {
        foreach cell [all_registers -clock $clock -cells] {
            set scan_domain([[sta::sta_to_db_inst $cell] getName]) $clock
        }
    }
}

# Spare flops stay off the chains.
proc scan_flops {} {
    lsearch -all -inline -glob [lmap inst [[ord::get_db_block] getInsts] {
        expr {[string match SDFH* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]] ? $inst : ""}
    }] ?*
}

# Flops that reach a pin through at most three cells of logic.
proc flops_before {iterm} {
    set found {}
    set frontier [list [$iterm getNet]]
    for {set depth 0} {$depth < 4 && [llength $frontier]} {incr depth} {
        set next {}
        foreach net $frontier {
            if {$net eq "NULL"} continue
            foreach driver [$net getITerms] {
                if {![$driver isOutputSignal]} continue
                set inst [$driver getInst]
                if {[[$inst getMaster] isSequential]} {
                    lappend found $inst
                } elseif {$depth < 3} {
                    foreach input [$inst getITerms] {
                        if {[$input isInputSignal]} { lappend next [$input getNet] }
                    }
                }
            }
        }
        set frontier $next
    }
    return $found
}

# CROSSINGS
# A flop that takes data from the other domain, such as a synchronizer's first stage, never ends a chain,
# where scan_out would carry its unsettled value.
proc scan_receivers {flops} {
    global scan_domain
    set receivers {}
    foreach inst $flops {
        set name [$inst getName]
        if {![info exists scan_domain($name)]} { error "scan flop $name is in neither clock domain" }
        foreach source [flops_before [$inst findITerm D]] {
            set source_name [$source getName]
            if {[info exists scan_domain($source_name)] && $scan_domain($source_name) ne $scan_domain($name)} {
                dict set receivers $name 1
            }
        }
    }
    return $receivers
}

# If a crossing's receiver would come last, the nearest other flop moves to the end.
proc receiver_not_last {order receivers} {
    if {![dict exists $receivers [[lindex $order end] getName]]} { return $order }
    for {set index [expr {[llength $order] - 1}]} {$index >= 0} {incr index -1} {
        if {![dict exists $receivers [[lindex $order $index] getName]]} {
            return [concat [lreplace $order $index $index] [list [lindex $order $index]]]
        }
    }
    return $order
}

# Orders {x y inst} items up the west half of their area and back down the east half, so that both ends lie
# at the south edge.
proc serpentine {flops} {
    set flops [lsort -integer -index 0 $flops]
    set half [expr {[llength $flops] / 2}]
    lmap flop [concat [lsort -integer -index 1 [lrange $flops 0 [expr {$half - 1}]]] \
        [lsort -integer -decreasing -index 1 [lrange $flops $half end]]] { lindex $flop 2 }
}

proc scan_output_net {inst} {
    set iterm [$inst findITerm QN]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] [$inst getName]_scan]
        $iterm connect $net
    }
    return $net
}
