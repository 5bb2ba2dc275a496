include = ["signoff/crb1k.limits.toml", "signoff/crb_common.toml", "signoff/crb1k_common.toml"]
name = "crb1k-b0"
design = "crb1k/b0_design.json"

[files]
synth = "build/crb1k-b0/flow/synth/crb1k.v"
def = "build/crb1k-b0/flow/orfs/results/asap7/crb/base/6_final.def"
gds = "build/crb1k-b0/flow/orfs/results/asap7/crb/base/6_final.gds"

# PORTS THAT CARRY NO INFORMATION
# Those of crb1k-metal1, whose ERROR response at unmapped addresses this level keeps.
[[allow]]
what = "constant_output"
names = ["ahb_hrdata[16]", "ahb_hrdata[19]", "ahb_hrdata[21]", "ahb_hrdata[23]", "ahb_hrdata[26]", "ahb_hrdata[27]", "ahb_hrdata[28]", "ahb_hrdata[29]", "ahb_hrdata[31]"]
reason = "no register has a one in these read-data bits at 1,024 tags"

# FROZEN
# The new base takes crb1k's place at the top level, so it keeps crb1k's die, core and pins. Its cells,
# placement and wiring are its own.
[frozen]
start = "build/crb1k/flow/orfs/results/asap7/crb/base/6_final.def"
keep = ["ports", "pins", "pin_order", "outline"]

# GOALS
# Standard cells within 97% of crb1k's 12,365.2 um2, and power no higher than crb1k's 130.876 mW, both from
# the release 1.2 record in runs/signoff.csv.
[[goal]]
figure = "cell_area_um2"
max = 11994

[[goal]]
figure = "power_mw"
max = 130.876
