include = ["signoff/crb.limits.toml", "signoff/crb_common.toml", "signoff/crb_ports.toml"]
name = "crb-eco1"
design = "eco/design.json"

[files]
synth = "build/eco1/synth/crb.v"
def = "build/flow/orfs/results/asap7/crb/eco1/6_final.def"
gds = "build/flow/orfs/results/asap7/crb/eco1/6_final.gds"

# FROZEN
# Release 1.0's routed block. The filler cells are taken out before the change and placed again after it,
# in the sites that the new cells leave free. The check leaves filler cells out of its comparison by itself,
# and fails an exception that matches no change, so they are not listed.
[frozen]
start = "build/flow/orfs/results/asap7/crb/base/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement"]

# ECO SIZE
# The gate change needs 546 cells: 515 gates copied from the resynthesized netlist into the cones of the 17
# new registers (most of them the done-bit lookup of the head), the 17 registers, 12 gates that add the
# poisoned events to the parser's event and error count registers, three that gate the release decision
# and one inverter after the scan_mode port buffer. Repair on the extracted wires of the changed nets adds
# buffers: 115 in the build of the release (6 for hold, 109 for setup). The bound leaves about a third more
# room for repair. Nothing of the release database is removed or moved.
[[goal]]
figure = "cells_added"
max = 700

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0
