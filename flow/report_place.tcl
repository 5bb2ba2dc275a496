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
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cells 0
set taps 0
set macros 0
set slvt 0
set cell_area 0.0
set everything 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    set everything [expr {$everything + $area}]
    if {[$master isBlock]} {
        incr macros
    } elseif {[string match TAPCELL* [$master getName]]} {
        incr taps
    } else {
        incr cells
        if {[string match *_SL [$master getName]]} { incr slvt }
        set cell_area [expr {$cell_area + $area}]
    }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
puts [format "summary: %s %d placed cells, %.0f um2, %.1f%% SLVT, %d taps and end caps, %d macros, utilization %.1f%%" \
    $::env(STAGE) $cells $cell_area [expr {100.0 * $slvt / $cells}] $taps $macros [expr {100 * $everything / $core_area}]]
puts [format "summary: %s setup TNS %.1f ps" $::env(STAGE) [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_design_area
report_check_types -max_slew -max_capacitance -max_fanout -violators

# CRITICAL PATHS
# Start, end and the number of logic cells between, for the ten latest endpoints.
foreach path [find_timing_paths -path_delay max -group_path_count 10 -endpoint_path_count 1 -sort_by_slack] {
    set outputs 0
    foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[get_property $pin direction] eq "output" && ![get_property $pin is_port]} { incr outputs }
    }
    puts [format "critical: %6.1f ps  %s -> %s, %d cells" [get_property $path slack] \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]] [expr {$outputs - 1}]]
}

# LOOKUPS
# The parser's done-bit lookups and the release engine's error-bit lookups, with their latest paths.
foreach {lookup from to} {
    done u_release.g_tag_flags*u_done* u_cpl_parse*
    error u_release.g_tag_flags*u_error* u_release*
} {
    set paths [find_timing_paths -path_delay max -from [get_cells $from] -to [get_cells $to] \
        -path_group clk_core -group_path_count 3 -endpoint_path_count 1 -sort_by_slack]
    if {![llength $paths]} { error "no path of the $lookup lookup" }
    foreach path $paths {
        set outputs 0
        foreach point [get_property $path points] {
            set pin [get_property $point pin]
            if {[get_property $pin direction] eq "output" && ![get_property $pin is_port]} { incr outputs }
        }
        puts [format "lookup: %s %6.1f ps  %s -> %s, %d cells" $lookup [get_property $path slack] \
            [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]] [expr {$outputs - 1}]]
    }
    report_checks -path_delay max -path_group clk_core -from [get_cells $from] -to [get_cells $to] -fields {fanout cap slew} -digits 1
}

# PATHS
foreach clock {clk_core clk_fab clk_scan} {
    puts "paths: $clock"
    report_checks -path_delay max -group_path_count 5 -to [get_clocks $clock] -format end -digits 1
}
report_checks -path_delay max -group_path_count 3 -fields {fanout cap slew} -digits 1
report_checks -path_delay min -group_path_count 3 -digits 1
