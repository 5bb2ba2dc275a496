include = ["signoff/crb.limits.toml", "signoff/crb_common.toml"]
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
