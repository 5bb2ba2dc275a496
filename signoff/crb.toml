include = "signoff/crb.limits.toml"
design = "design.json"

[files]
synth = "build/flow/synth/crb.v"
def = "build/flow/orfs/results/asap7/crb/base/6_final.def"
gds = "build/flow/orfs/results/asap7/crb/base/6_final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/crb_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/crb_shift.sdc"]

# MACROS
[[macro]]
name = "fakeram7_256x256"

[[macro]]
name = "fakeram7_256x32"

# SCAN
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan chains are stitched after the first global placement; the RTL ties scan_out"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_fab_n"]
modes = ["func"]
reason = "both resets assert asynchronously and are released through crb_reset_sync in their own domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.settings_request_q", "u_regs.snapshot_ack_q", "u_regs.settings_ack_q", "u_regs.core_wants_settings_q", "u_regs.snapshot_request_q"]
reason = "single-bit request and acknowledge levels of the settings transfer and the status snapshot"

[[crossing]]
scheme = "qualified"
from = ["u_regs.transfer_q", "u_regs.snapshot_q"]
reason = "held words of the settings transfer and the status snapshot, stable from before the request rises until the acknowledge falls"

# POWER
[power]
workload = "test=workload"
