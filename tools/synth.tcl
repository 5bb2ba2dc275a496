lassign $argv out_dir sdc tag_window
set sources [lrange $argv 3 end]
set libs $::env(SYNTH_LIBS)

file mkdir $out_dir
set_thread_count 8

# LIBRARIES
# Slow corner, all three thresholds, SRAM views last. DFFHQx4 has no scan twin, and the platform's bars on
# small and fractional drives, scan flops and clock gates hold too.
read_liberty {*}$libs
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_* DFFLQx4_*}
set_tie_cells -per_port -z_outputs
set_port_buffer -none

# SOURCES
# TAG_WINDOW 'rtl' keeps the RTL's own value. DESIGN_TOP names the top module of a level other than crb.
set top [expr {[info exists ::env(DESIGN_TOP)] ? $::env(DESIGN_TOP) : "crb"}]
set parameters [expr {$tag_window eq "rtl" ? {} : [list -parameter TAG_WINDOW=$tag_window]}]
read_rtl -top $top {*}$parameters -unit_per_file -ignore_assertions {*}$sources

# REGISTERS
# Registers stay as written, never complemented, so that sign-off's register checks and the equivalence
# check can pair them by name.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_tap_names

# CONSTRAINTS
read_sdc -read_dir /opt/signoff $sdc

synthesize -stages $out_dir/stages

# RESULTS
write_netlist $out_dir/$top.v
write_register_record $out_dir/registers.tsv
report_results > $out_dir/results.txt
report_estimate -path_count 4 > $out_dir/estimate.txt
report_cell_usage > $out_dir/cells.txt
report_checks -path_count 20 -group_path_count 5 > $out_dir/paths.txt
