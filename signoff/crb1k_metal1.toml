include = ["signoff/crb1k.limits.toml", "signoff/crb_common.toml", "signoff/crb1k_common.toml"]
name = "crb1k-metal1"
design = "eco/metal1_design.json"

[files]
synth = "build/metal1/synth/crb.v"
def = "build/crb1k/flow/orfs/results/asap7/crb/metal1/6_final.def"
gds = "build/crb1k/flow/orfs/results/asap7/crb/metal1/6_final.gds"

# PORTS THAT CARRY NO INFORMATION
# Those of crb1k, but for the response outputs, which now answer ERROR at unmapped addresses.
[[allow]]
what = "constant_output"
names = ["ahb_hrdata[16]", "ahb_hrdata[19]", "ahb_hrdata[21]", "ahb_hrdata[23]", "ahb_hrdata[26]", "ahb_hrdata[27]", "ahb_hrdata[28]", "ahb_hrdata[29]", "ahb_hrdata[31]"]
reason = "no register has a one in these read-data bits at 1,024 tags"

# FROZEN
# crb1k's routed block. Only wiring may change: every cell, fill and tie cells included, keeps its master
# and its place, and the change is written in the spare cells.
[frozen]
start = "build/crb1k/flow/orfs/results/asap7/crb/base/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "base_layers"]

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0
