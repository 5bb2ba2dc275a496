include = ["signoff/crb1k.limits.toml", "signoff/crb_common.toml"]
name = "crb1k"
design = "crb1k/design.json"

[files]
synth = "build/crb1k/flow/synth/crb.v"
def = "build/crb1k/flow/orfs/results/asap7/crb/base/6_final.def"
gds = "build/crb1k/flow/orfs/results/asap7/crb/base/6_final.gds"

# OUTLINE
# crb1k's own floorplan area is 34,850.8 um2 (11,102.3 um2 of cells with scan flops and 23,748.5 um2 of
# macros). At 52% utilization with the height 1.5 times the width and a four-row margin, the die is
# 213.516 x 319.140 um, 68,141 um2. The band is the die at 53.5% to 50.5% utilization, 66,271 to 70,173 um2.
[[goal]]
figure = "die_area_um2"
min = 66200
max = 70200
