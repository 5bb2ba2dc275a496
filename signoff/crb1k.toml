include = ["signoff/crb1k.limits.toml", "signoff/crb_common.toml", "signoff/crb1k_common.toml"]
name = "crb1k"
design = "crb1k/design.json"

[files]
synth = "build/crb1k/flow/synth/crb.v"
def = "build/crb1k/flow/orfs/results/asap7/crb/base/6_final.def"
gds = "build/crb1k/flow/orfs/results/asap7/crb/base/6_final.gds"

# PORTS THAT CARRY NO INFORMATION
# At 1,024 tags CONFIG reads 1,024 with four window bits and WINDOW_BASE has four bits, so read-data
# bit 16 and write-data bit 4 join the bits that release 1.1 leaves unused.
[[allow]]
what = "constant_output"
names = ["ahb_hrdata[16]", "ahb_hrdata[19]", "ahb_hrdata[21]", "ahb_hrdata[23]", "ahb_hrdata[26]", "ahb_hrdata[27]", "ahb_hrdata[28]", "ahb_hrdata[29]", "ahb_hrdata[31]", "ahb_hresp"]
reason = "no register has a one in these read-data bits at 1,024 tags, and the slave always answers OKAY"
