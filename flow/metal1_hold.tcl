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

# NEW PATHS
# With REPORT_TO, the worst setup and hold path into each of those pins or ports, for the ECO's record.
if {[info exists ::env(REPORT_TO)] && $::env(REPORT_TO) ne ""} {
    foreach name $::env(REPORT_TO) {
        set target [expr {[string first / $name] >= 0 ? [get_pins $name] : [get_ports $name]}]
        foreach kind {max min} {
            set path [lindex [find_timing_paths -path_delay $kind -to $target -group_path_count 1] 0]
            if {$path eq ""} { error "no $kind path to $name" }
            puts [format "metal1_path: %s %s %s from %s, slack %.1f ps" $::env(CORNER) $kind $name \
                [get_full_name [get_property $path startpoint]] [get_property $path slack]]
        }
    }
}

# With REPORT_LEAVES, the worst hold slack at each flop on those clock nets, for the ECO's record.
if {[info exists ::env(REPORT_LEAVES)] && $::env(REPORT_LEAVES) ne ""} {
    set block [ord::get_db_block]
    foreach name $::env(REPORT_LEAVES) {
        set net [$block findNet $name]
        if {$net eq "NULL"} { error "no net $name" }
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {![$iterm isInputSignal] || [$inst findITerm D] eq "NULL"} continue
            set worst ""
            foreach pin {D SI} {
                if {[catch {find_timing_paths -path_delay min -to [get_pins [$inst getName]/$pin] -group_path_count 1} paths]} continue
                set path [lindex $paths 0]
                if {$path eq ""} continue
                set slack [get_property $path slack]
                if {$worst eq "" || $slack < $worst} { set worst $slack }
            }
            if {$worst ne ""} { puts [format "metal1_leaf: %s %s %s %.1f ps" $::env(CORNER) $name [$inst getName] $worst] }
        }
    }
}
