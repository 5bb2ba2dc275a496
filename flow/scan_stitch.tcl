set block [ord::get_db_block]

# FIRST PLACEMENT
# The pins are fixed in the floorplan, so the flow skips its placement without pins. The chains are
# ordered by where a first placement puts the flops; the real placement follows with the chains in.
set scan_flops [lsearch -all -inline -glob [lmap inst [$block getInsts] {
    expr {[string match SDFH* [[$inst getMaster] getName]] ? $inst : ""}
}] ?*]
if {![[lindex $scan_flops 0] isPlaced]} {
    global_placement -density [place_density_with_lb_addon] \
        -pad_left $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT) -pad_right $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT)
}

# DOMAINS
# clk_scan reaches both domains through the clock muxes, so a flop's domain is the functional clock that
# reaches it.
foreach clock {clk_core clk_fab} {
    foreach cell [all_registers -clock $clock -cells] {
        set domain([[sta::sta_to_db_inst $cell] getName]) $clock
    }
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
set receivers {}
foreach inst $scan_flops {
    set name [$inst getName]
    if {![info exists domain($name)]} { error "scan flop $name is in neither clock domain" }
    foreach source [flops_before [$inst findITerm D]] {
        set source_name [$source getName]
        if {[info exists domain($source_name)] && $domain($source_name) ne $domain($name)} {
            dict set receivers $name 1
        }
    }
}

# FLOPS BY DOMAIN
set core_flops {}
set fab_flops {}
foreach inst $scan_flops {
    lassign [$inst getLocation] x y
    if {$domain([$inst getName]) eq "clk_core"} {
        lappend core_flops [list $x $y $inst]
    } else {
        lappend fab_flops [list $x $y $inst]
    }
}

# Orders flops up the west half of their area and back down the east half, so that both chain ends lie
# at the south edge. If a crossing's receiver would come last, the nearest other flop moves to the end.
proc serpentine {flops receivers} {
    set flops [lsort -integer -index 0 $flops]
    set half [expr {[llength $flops] / 2}]
    set order [lmap flop [concat [lsort -integer -index 1 [lrange $flops 0 [expr {$half - 1}]]] \
        [lsort -integer -decreasing -index 1 [lrange $flops $half end]]] { lindex $flop 2 }]
    if {[dict exists $receivers [[lindex $order end] getName]]} {
        for {set index [expr {[llength $order] - 1}]} {$index >= 0} {incr index -1} {
            if {![dict exists $receivers [[lindex $order $index] getName]]} {
                set order [concat [lreplace $order $index $index] [list [lindex $order $index]]]
                break
            }
        }
    }
    return $order
}

# CHAINS
# Fifteen chains of clk_core flops in vertical stripes from west to east, and chain 15 of clk_fab flops.
set core_flops [lsort -integer -index 0 $core_flops]
set per_chain [expr {double([llength $core_flops]) / 15}]
for {set chain 0} {$chain < 15} {incr chain} {
    set first [expr {round($chain * $per_chain)}]
    set last [expr {round(($chain + 1) * $per_chain) - 1}]
    set order($chain) [serpentine [lrange $core_flops $first $last] $receivers]
}
set order(15) [serpentine $fab_flops $receivers]

proc output_net {inst} {
    set iterm [$inst findITerm QN]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] [$inst getName]_scan]
        $iterm connect $net
    }
    return $net
}

for {set chain 0} {$chain < 16} {incr chain} {
    set previous [[$block findBTerm scan_in\[$chain\]] getNet]
    set length 0
    foreach inst $order($chain) {
        [$inst findITerm SI] connect $previous
        set previous [output_net $inst]
        incr length
    }

    # The port was tied low in synthesis; the tie goes and the port joins the last flop's output.
    set port [$block findBTerm scan_out\[$chain\]]
    set tied [$port getNet]
    foreach iterm [$tied getITerms] {
        set tie [$iterm getInst]
        if {![string match TIE* [[$tie getMaster] getName]]} {
            error "scan_out\[$chain\] is driven by [$tie getName], not a tie cell"
        }
        odb::dbInst_destroy $tie
    }
    $port connect $previous
    odb::dbNet_destroy $tied
    puts "scan: chain $chain, [expr {$chain < 15 ? "clk_core" : "clk_fab"}], $length flops"
}
puts "scan: [dict size $receivers] flops take data from the other domain, none of them at a chain's end"
