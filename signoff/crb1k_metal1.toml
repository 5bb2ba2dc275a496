include = ["signoff/crb1k.limits.toml", "signoff/crb_common.toml", "signoff/crb1k_common.toml"]
name = "crb1k-metal1"
design = "eco/metal1_design.json"

[files]
synth = "build/crb1k-metal1/flow/synth/crb.v"
def = "build/crb1k-metal1/flow/orfs/results/asap7/crb/base/6_final.def"
gds = "build/crb1k-metal1/flow/orfs/results/asap7/crb/base/6_final.gds"

# PORTS THAT CARRY NO INFORMATION
# Those of crb1k, but for the response outputs, which now answer ERROR at unmapped addresses.
[[allow]]
what = "constant_output"
names = ["ahb_hrdata[16]", "ahb_hrdata[19]", "ahb_hrdata[21]", "ahb_hrdata[23]", "ahb_hrdata[26]", "ahb_hrdata[27]", "ahb_hrdata[28]", "ahb_hrdata[29]", "ahb_hrdata[31]"]
reason = "no register has a one in these read-data bits at 1,024 tags"

# FROZEN
# The level takes crb1k's place at the top level, so it keeps crb1k's die, core and pins. Its cells,
# placement and wiring are its own.
[frozen]
start = "build/crb1k/flow/orfs/results/asap7/crb/base/6_final.def"
keep = ["ports", "pins", "pin_order", "outline"]
