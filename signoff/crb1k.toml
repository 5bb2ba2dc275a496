include = ["signoff/crb1k.limits.toml", "signoff/crb_common.toml"]
name = "crb1k"
design = "crb1k/design.json"

[files]
synth = "build/crb1k/flow/synth/crb.v"
def = "build/crb1k/flow/orfs/results/asap7/crb/base/6_final.def"
gds = "build/crb1k/flow/orfs/results/asap7/crb/base/6_final.gds"
