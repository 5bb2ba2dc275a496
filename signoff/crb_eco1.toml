include = ["signoff/crb.limits.toml", "signoff/crb_common.toml", "signoff/crb_ports.toml"]
name = "crb-eco1"
design = "eco/design.json"

[files]
synth = "build/crb-eco1/flow/synth/crb.v"
def = "build/crb-eco1/flow/orfs/results/asap7/crb/base/6_final.def"
gds = "build/crb-eco1/flow/orfs/results/asap7/crb/base/6_final.gds"

# FROZEN
# The level takes crb's place at the top level, so it keeps crb's die, core and pins. Its cells, placement
# and wiring are its own.
[frozen]
start = "build/flow/orfs/results/asap7/crb/base/6_final.def"
keep = ["ports", "pins", "pin_order", "outline"]
