include = ["signoff/crb.limits.toml", "signoff/crb_common.toml", "signoff/crb_ports.toml"]
design = "design.json"

[files]
synth = "build/flow/synth/crb.v"
def = "build/flow/orfs/results/asap7/crb/base/6_final.def"
gds = "build/flow/orfs/results/asap7/crb/base/6_final.gds"

