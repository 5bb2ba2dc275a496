source $::env(PROJECT_ROOT)/flow/scan_util.tcl
source $::env(PROJECT_ROOT)/flow/clock_util.tcl
set block [ord::get_db_block]

# CHAIN ORDER ALONG THE TREE
# The chains were stitched by location before the tree existed, so a link often launches on one leaf and
# captures on a later one, and hold repair then buffers it. Once the tree stands, the chains are made again
# from whole leaves: the leaves of each domain are dealt to the chains from west to east, a chain visits its
# leaves from the latest-clocked to the earliest at the fast corner, and the flops of one leaf follow each
# other nearest first. Inside a leaf the clock path is shared up to the leaf buffer, and between leaves the
# link launches no earlier than it captures.

# Path from a net through buffers and inverters to the next scan input or to the chain's output port, as a
# list of the cells passed and the final {kind object}; empty if there is none. Placement's repair can hide
# the scan input deep in the buffer tree of a flop's output, so the search goes ten cells deep, through
# buffers and through inverters of either kind, since repair also takes clock inverters (CKINVDC).
proc next_scan_step {net chain {depth 0}} {
    foreach bterm [$net getBTerms] {
        if {[$bterm getName] eq "scan_out\[$chain\]"} { return [list {} [list port $bterm]] }
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SI" && [string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
            return [list {} [list flop [$iterm getInst]]]
        }
    }
    if {$depth >= 10} { return {} }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || ![regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName]]} continue
        set found [next_scan_step [[$inst findITerm Y] getNet] $chain [expr {$depth + 1}]]
        if {[llength $found]} { return [list [concat [list $inst] [lindex $found 0]] [lindex $found 1]] }
    }
    return {}
}

# Walks a chain from its input port. Returns the flops in order, the net that feeds the first flop's scan
# input, the pin or port that takes the last flop's output and the buffers and inverters between flops.
proc walk_chain {chain} {
    set block [ord::get_db_block]
    set net [[$block findBTerm scan_in\[$chain\]] getNet]
    set flops {}
    set start ""
    set between {}
    while 1 {
        set step [next_scan_step $net $chain]
        if {![llength $step]} { error "chain $chain breaks after [llength $flops] flops at [$net getName]" }
        lassign $step cells next
        lassign $next kind object
        if {$kind eq "port"} {
            # The port's own buffer stays, and takes the last flop's output.
            set end $object
            if {[llength $cells]} {
                set end [[lindex $cells end] findITerm A]
                lappend between {*}[lrange $cells 0 end-1]
            }
            return [list $flops $start $end $between]
        }
        if {$start eq ""} {
            set start [[$object findITerm SI] getNet]
        } else {
            lappend between {*}$cells
        }
        lappend flops $object
        set net [[$object findITerm QN] getNet]
        if {[llength $flops] > 20000} { error "chain $chain does not end" }
    }
}

# ARRIVALS
estimate_parasitics -placement
scan_domains
set flops [scan_flops]
set receivers [scan_receivers $flops]
foreach clock {clk_core clk_fab} {
    foreach pin [all_registers -clock $clock -rise_clock $clock -edge_triggered -clock_pins] {
        set inst [sta::sta_to_db_inst [$pin instance]]
        set scan_arrival([$inst getName]) [clock_arrival $pin fast $clock]
    }
}

# OLD CHAINS
# Each chain keeps its ports' nets and buffers; the cells between flops are dropped once nothing loads them.
set between {}
for {set chain 0} {$chain < 16} {incr chain} {
    lassign [walk_chain $chain] members start($chain) end($chain) cells
    lappend between {*}$cells
}
foreach inst $flops { [$inst findITerm SI] disconnect }

# LEAVES
# Each leaf net with its flops, the mean of their arrivals, and where they are.
global scan_domain
foreach inst $flops {
    set name [$inst getName]
    if {![info exists scan_arrival($name)] || $scan_arrival($name) eq ""} { error "no clock arrival at $name" }
    set leaf [[[$inst findITerm CLK] getNet] getName]
    lappend leaf_flops($leaf) $inst
    set leaf_domain($leaf) $scan_domain($name)
}
set leaves(clk_core) {}
set leaves(clk_fab) {}
foreach leaf [array names leaf_flops] {
    set sum_arrival 0.0
    set sum_x 0.0
    foreach inst $leaf_flops($leaf) {
        set sum_arrival [expr {$sum_arrival + $scan_arrival([$inst getName])}]
        set sum_x [expr {$sum_x + [lindex [$inst getLocation] 0]}]
    }
    set count [llength $leaf_flops($leaf)]
    lappend leaves($leaf_domain($leaf)) [list $leaf [expr {$sum_x / $count}] [expr {$sum_arrival / $count}] $count]
}

# Nearest flop first, from a point.
proc nearest_first {flops x y} {
    set order {}
    while {[llength $flops]} {
        set best 0
        set best_distance ""
        set index 0
        foreach inst $flops {
            lassign [$inst getLocation] flop_x flop_y
            set distance [expr {abs($flop_x - $x) + abs($flop_y - $y)}]
            if {$best_distance eq "" || $distance < $best_distance} {
                set best $index
                set best_distance $distance
            }
            incr index
        }
        set inst [lindex $flops $best]
        lappend order $inst
        lassign [$inst getLocation] x y
        set flops [lreplace $flops $best $best]
    }
    return $order
}

# CHAINS
# Fifteen chains of clk_core leaves in stripes from west to east, and chain 15 of the clk_fab leaves.
set core_leaves [lsort -real -index 1 $leaves(clk_core)]
set core_count [tcl::mathop::+ {*}[lmap leaf $core_leaves { lindex $leaf 3 }]]
set chain 0
set dealt 0
foreach leaf $core_leaves {
    lappend chain_leaves($chain) $leaf
    incr dealt [lindex $leaf 3]
    if {$chain < 14 && $dealt >= round(($chain + 1) * $core_count / 15.0)} { incr chain }
}
set chain_leaves(15) $leaves(clk_fab)

set core [[ord::get_db_block] getCoreArea]
set removed 0
for {set chain 0} {$chain < 16} {incr chain} {
    set x [expr {([$core xMin] + [$core xMax]) / 2}]
    set y [$core yMin]
    set order {}
    set bins {}
    foreach leaf [lsort -real -decreasing -index 2 $chain_leaves($chain)] {
        set leaf_order [nearest_first $leaf_flops([lindex $leaf 0]) $x $y]
        lassign [[lindex $leaf_order end] getLocation] x y
        lappend order {*}$leaf_order
        lappend bins [lindex $leaf 2]
    }
    set order [receiver_not_last $order $receivers]

    set previous $start($chain)
    foreach inst $order {
        [$inst findITerm SI] connect $previous
        set previous [scan_output_net $inst]
    }
    $end($chain) connect $previous
    puts [format "scan_order: chain %d, %d flops on %d leaves, fast-corner leaf arrivals %.1f to %.1f ps" $chain \
        [llength $order] [llength $bins] [tcl::mathfunc::min {*}$bins] [tcl::mathfunc::max {*}$bins]]
}

# Buffers of the old links now drive nothing; inverters that also feed logic stay.
set unloaded 1
while {$unloaded} {
    set unloaded 0
    foreach cell $between {
        if {[catch {$cell getName}]} continue
        set output [[$cell findITerm Y] getNet]
        if {$output ne "NULL" && ([llength [$output getITerms]] > 1 || [llength [$output getBTerms]])} continue
        odb::dbInst_destroy $cell
        if {$output ne "NULL"} { odb::dbNet_destroy $output }
        set between [lsearch -all -inline -not -exact $between $cell]
        incr removed
        set unloaded 1
    }
}
puts "scan_order: $removed buffers and inverters of the old links removed"
