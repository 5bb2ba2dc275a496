# CLOCK WIRES
# The tree is routed mostly on M5, which has under half the resistance of the platform's average clock wire.
set_wire_rc -clock -layer M5

# CLOCK MUXES
# Each functional clock's mux goes beside its port, so that the tree starts at the edge. clk_scan, which only
# shifts, takes the long way to both.
set block [ord::get_db_block]
foreach port {clk_core clk_fab} {
    set term [$block findBTerm $port]
    foreach iterm [[$term getNet] getITerms] {
        [$iterm getInst] setLocation [[$term getBBox] xMin] [[$term getBBox] yMin]
    }
}
detailed_placement

# SRAM CLOCK PINS
# The tree builder would give the twelve macros a tree of their own, balanced apart from the registers. Their
# clock pins leave the net until the register tree stands, and flow/sram_clock.tcl then hangs them on it.
set count 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    [$inst findITerm clk] disconnect
    incr count
}
puts "cts: $count SRAM clock pins taken off the tree"
