source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
foreach lib $::env(LIB_FILES) { read_liberty $lib }
read_db $::env(RESULTS_DIR)/$::env(STAGE).odb
read_sdc $::env(RESULTS_DIR)/$::env(STAGE).sdc
source $::env(PROJECT_ROOT)/flow/setrc.tcl
estimate_parasitics -placement

# SUMMARY
foreach clock {clk_core clk_fab clk_scan} {
    foreach delay {max min} {
        set slacks [lmap path [find_timing_paths -path_delay $delay -group_path_count 1 -to [get_clocks $clock]] {
            get_property $path slack
        }]
        set slack [expr {[llength $slacks] ? [format %.1f [tcl::mathfunc::min {*}$slacks]] : "none"}]
        puts "summary: $::env(STAGE) $clock [expr {$delay eq "max" ? "setup" : "hold"}] worst slack $slack ps"
    }
}
puts [format "summary: %s setup TNS %.1f ps" $::env(STAGE) [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_design_area
report_check_types -max_slew -max_capacitance -max_fanout -violators

# PATHS
foreach clock {clk_core clk_fab clk_scan} {
    puts "paths: $clock"
    report_checks -path_delay max -group_path_count 5 -to [get_clocks $clock] -format end -digits 1
}
report_checks -path_delay max -group_path_count 3 -fields {fanout cap slew} -digits 1
report_checks -path_delay min -group_path_count 3 -digits 1
