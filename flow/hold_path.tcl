source $::env(PROJECT_ROOT)/scripts/read_corner.tcl
read_db $::env(DATABASE)
read_spef $::env(SPEF)

# The port budgets follow the mean clock arrival of the extracted tree, as sign-off reads them. The report's
# launch clock path ends at the register that the budget was taken from.
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# PATH
set from [get_ports [string map {[ \\[ ] \\]} $::env(PATH_FROM)]]
set to [get_pins [string map {[ \\[ ] \\]} $::env(PATH_TO)]]
set path [lindex [find_timing_paths -path_delay min -from $from -to $to -group_path_count 1] 0]
if {$path eq ""} { error "no hold path from $::env(PATH_FROM) to $::env(PATH_TO)" }
puts [format "hold_path: %s at %s from %s to %s, slack %.2f ps" [file tail $::env(SDC)] $::env(CORNER) \
    $::env(PATH_FROM) $::env(PATH_TO) [get_property $path slack]]
report_checks -path_delay min -from $from -to $to -format full_clock_expanded -fields {cap slew input_pins nets fanout} \
    -digits 4
