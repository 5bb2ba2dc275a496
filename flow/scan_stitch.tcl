source $::env(PROJECT_ROOT)/flow/scan_util.tcl
set block [ord::get_db_block]

# FIRST PLACEMENT
# The pins are fixed in the floorplan, so the flow skips its placement without pins. The chains are
# ordered by where a first placement puts the flops; the real placement follows with the chains in, and
# flow/scan_order.tcl orders them again along the clock tree once it stands.
set scan_flops [scan_flops]
if {![[lindex $scan_flops 0] isPlaced]} {
    global_placement -density [place_density_with_lb_addon] \
        -pad_left $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT) -pad_right $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT)
}
scan_domains
set receivers [scan_receivers $scan_flops]

# FLOPS BY DOMAIN
global scan_domain
set core_flops {}
set fab_flops {}
foreach inst $scan_flops {
    lassign [$inst getLocation] x y
    if {$scan_domain([$inst getName]) eq "clk_core"} {
        lappend core_flops [list $x $y $inst]
    } else {
        lappend fab_flops [list $x $y $inst]
    }
}

# CHAINS
# Fifteen chains of clk_core flops in vertical stripes from west to east, and chain 15 of clk_fab flops.
set core_flops [lsort -integer -index 0 $core_flops]
set per_chain [expr {double([llength $core_flops]) / 15}]
for {set chain 0} {$chain < 15} {incr chain} {
    set first [expr {round($chain * $per_chain)}]
    set last [expr {round(($chain + 1) * $per_chain) - 1}]
    set order($chain) [receiver_not_last [serpentine [lrange $core_flops $first $last]] $receivers]
}
set order(15) [receiver_not_last [serpentine $fab_flops] $receivers]

for {set chain 0} {$chain < 16} {incr chain} {
    set previous [[$block findBTerm scan_in\[$chain\]] getNet]
    set length 0
    foreach inst $order($chain) {
        [$inst findITerm SI] connect $previous
        set previous [scan_output_net $inst]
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
