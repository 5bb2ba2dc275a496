source $::env(PROJECT_ROOT)/flow/sram_clock.tcl
source $::env(PROJECT_ROOT)/flow/scan_order.tcl

# CONSTRAINTS ON THE TREE
# The port budgets count from the registers' mean clock arrival, which the SDC finds once the tree stands.
# Sourcing the SDC again makes new clocks, so they are propagated again.
set ::clock_tree_built 1
source $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

# REPAIR
estimate_parasitics -placement
repair_timing_helper
set ::port_buffers_keep 1
source $::env(PROJECT_ROOT)/flow/port_buffers.tcl
detailed_placement
check_placement -verbose

# REPORT
estimate_parasitics -placement
source $::env(PROJECT_ROOT)/flow/clock_report.tcl
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
