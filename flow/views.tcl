# Hand-off views of the finished block. Each corner's timing and each mode's constraints come from a session of
# their own, since a session with two corners loaded gives the fast model the slow clock-to-output.
set view $::env(VIEW)
set views $::env(VIEWS_DIR)
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
set libraries [expr {$view eq "fast" ? $::env(FAST_LIB_FILES) : $::env(SLOW_LIB_FILES)}]
foreach library $libraries {
    read_liberty $library
}
read_db $::env(RESULTS_DIR)/6_final.odb
source $::env(LAYER_PARASITICS_FILE)

# PARASITICS
# The kit has one set of extraction rules, so both corners' files hold the same wires.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $views/crb_$view.spef
read_spef $views/crb_$view.spef
set ::clock_tree_built 1

switch $view {
    slow - fast {
        # TIMING MODEL
        # The functional constraints without their driving cells, which write_timing_model would count into
        # every arc.
        read_sdc $views/crb_model.sdc
        set_propagated_clock [all_clocks]
        set_clock_latency -source 0 [all_clocks]
        write_timing_model -library_name crb_$view $views/crb_$view.lib

        if {$view eq "slow"} {
            write_abstract_lef -bloat_occupied_layers $views/crb.lef
            write_verilog -remove_cells [get_lib_cells {*/TAPCELL* */FILLER* */DECAP*}] $views/crb.v
        }
    }
    func - shift {
        # CONSTRAINTS BY MODE
        # Port delays are written against the registers' mean arrival on this tree.
        read_sdc $::env(PROJECT_ROOT)/constraints/crb_$view.sdc
        set_propagated_clock [all_clocks]
        write_sdc $views/crb_$view.sdc
        file delete $views/crb_$view.spef
    }
}
puts "views: $view written"
