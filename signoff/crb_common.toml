# MODES
[[mode]]
name = "func"
sdc = ["constraints/crb_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/crb_shift.sdc"]

# PORTS WITHOUT A BUDGET IN THE LIMITS
# The scan ports get a fifth of their clock's period in both modes, and the functional ports a
# plain 1 ns against clk_scan in the shift mode, where they carry no traffic.
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func", "shift"]
input_ns = [0.0, 0.188]
output_ns = [0.0, 0.188]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = ["clk_*", "rst_*", "scan_en", "scan_mode"]
driver = "BUFx2_ASAP7_75t_R"

# rst_fab_n is released synchronously to clk_fab within the north inputs' budget.
[[timing.port]]
name = ["rst_fab_n"]
modes = ["func"]
input_ns = [0.0, 1.25]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = ["cpl_*", "hdr_*", "ahb_*"]
modes = ["shift"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = ["req_*", "rel_*"]
modes = ["shift"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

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
from = ["rst_core_n"]
modes = ["func"]
reason = "rst_core_n asserts asynchronously and is released through crb_reset_sync"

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
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"
