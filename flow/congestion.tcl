source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
foreach lib $::env(LIB_FILES) { read_liberty $lib }
read_db $::env(RESULTS_DIR)/$::env(STAGE).odb
read_sdc $::env(RESULTS_DIR)/$::env(STAGE).sdc
source $::env(PROJECT_ROOT)/flow/setrc.tcl

# GLOBAL ROUTE
# A trial route of the placed design, to see whether the pin channels and the band carry their wires.
source $::env(PLATFORM_DIR)/fastroute.tcl
global_route -congestion_report_file $::env(REPORT) -allow_congestion -verbose
