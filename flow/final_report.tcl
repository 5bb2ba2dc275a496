# PARASITICS BY CORNER
# The stock report extracts the block with the layout tool, whose clock nets read about a sixth heavier than
# sign-off's. The routed DEF is extracted again as sign-off extracts it, into the same file, so the hand-off
# views and the project's checks all read sign-off's wires. The stock report also reads the file once, which
# leaves the fast corner's hold a few ps off.
set ::env(EXTRACT_DEF) $::env(RESULTS_DIR)/6_final.def
set ::env(EXTRACT_SPEF) $::env(RESULTS_DIR)/6_final.spef
exec {*}$::env(EXTRACT_RUN) $::env(PROJECT_ROOT)/flow/extract.tcl > $::env(LOG_DIR)/6_extract.log 2>@1
foreach scene {slow fast} {
    read_spef -corner $scene $::env(RESULTS_DIR)/6_final.spef
}

# SUMMARY
foreach scene {slow fast} {
    foreach delay {max min} {
        set path [lindex [find_timing_paths -path_delay $delay -scenes $scene -group_path_count 1 -sort_by_slack] 0]
        set slack [expr {$path eq "" ? "none" : [format %.1f [get_property $path slack]]}]
        puts "final: $scene [expr {$delay eq "max" ? "setup" : "hold"}] worst slack $slack ps"
    }
}
puts [format "final: setup TNS %.1f ps" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -group_path_count 5 -scenes slow -format end -digits 1
report_checks -path_delay min -group_path_count 5 -scenes fast -format end -digits 1
source $::env(PROJECT_ROOT)/flow/clock_report.tcl
