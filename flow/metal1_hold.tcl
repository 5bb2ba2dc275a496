# The worst hold endpoints of one mode at one corner, on the extracted wires of the routed database. The ECO
# keeps new clock load off their leaves.
source $::env(PROJECT_ROOT)/scripts/read_corner.tcl
read_db $::env(DATABASE)
read_spef $::env(SPEF)

# The port budgets follow the mean clock arrival of the extracted tree, as sign-off reads them.
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

set output [open $::env(OUTPUT) w]
set count 0
foreach path [find_timing_paths -path_delay min -group_path_count $::env(ENDPOINTS) -endpoint_path_count 1 -sort_by_slack] {
    set pin [get_property $path endpoint]
    set slack [expr {[get_property $path slack]}]
    puts $output [format "%s %.1f" [get_full_name $pin] $slack]
    incr count
}
close $output
if {$count == 0} { error "no hold path found" }
puts [format "metal1_hold: %d endpoints of %s at %s written, the worst at %s ps" $count [file tail $::env(SDC)] \
    $::env(CORNER) [lindex [split [exec head -1 $::env(OUTPUT)]] 1]]
