source /opt/signoff/sdc.tcl

set core_period 941
set fab_period 2500

# MODE
# Clock muxes select clk_core and clk_fab, and every scan flop takes its D input.
if {![info exists scan_free] || !$scan_free} {
    set_case_analysis 0 [get_ports scan_mode]
    set_case_analysis 0 [get_ports scan_en]
}

# CLOCK clk_core
create_clock -name clk_core -period $core_period [get_ports clk_core]
set_clock_uncertainty -setup 28.3 [get_clocks clk_core]
set_clock_uncertainty -hold 10 [get_clocks clk_core]

# CLOCK clk_fab
create_clock -name clk_fab -period $fab_period [get_ports clk_fab]
set_clock_uncertainty -setup 75 [get_clocks clk_fab]
set_clock_uncertainty -hold 10 [get_clocks clk_fab]

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The SRAM macros have a typical view only, so their delays take a wider 10% either way.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeram7_256x256 */fakeram7_256x32}]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells {*/fakeram7_256x256 */fakeram7_256x32}]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]

set west_in [get_ports {cpl_tdata[*] cpl_sop[*] cpl_eop[*] cpl_eop_dw0[*] cpl_eop_dw1[*] cpl_tvalid hdr_ready}]
set west_out [get_ports {cpl_tready hdr_data[*] hdr_valid}]
set east_in [get_ports {req_addr[*] req_len[*] req_queue[*] req_valid rel_tready}]
set east_out [get_ports {req_ready rel_tdata[*] rel_tkeep[*] rel_tlast rel_tuser[*] rel_tvalid}]
set north_in [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready}]
set north_out [get_ports {ahb_hreadyout ahb_hrdata[*] ahb_hresp}]

set_load 5 $west_out
set_load 10 $east_out
set_load 5 $north_out
set_load 5 [get_ports {scan_out[*]}]

# WEST INTERFACE, clk_core
# Completions in and request headers out, against the PCIe controller.
set outside [at_mean_arrival clk_core]
set_input_delay {*}$outside -max 380 $west_in
set_input_delay {*}$outside -min 0 $west_in
set_output_delay {*}$outside -max 380 $west_out
set_output_delay {*}$outside -min 0 $west_out

# EAST INTERFACE, clk_core
# Read requests in and released data out, against the DMA engines.
set_input_delay {*}$outside -max 470 $east_in
set_input_delay {*}$outside -min 0 $east_in
set_output_delay {*}$outside -max 500 $east_out
set_output_delay {*}$outside -min 0 $east_out

# NORTH INTERFACE, clk_fab
# AHB-Lite register port.
set outside [at_mean_arrival clk_fab]
set_input_delay {*}$outside -max 1250 $north_in
set_input_delay {*}$outside -min 0 $north_in
set_output_delay {*}$outside -max 1250 $north_out
set_output_delay {*}$outside -min 0 $north_out

# SCAN PORTS
# The chains are idle in this mode, but scan_out still follows the last flop of each chain. The ports get a
# fifth of their clock's period, as in shift. Chains 0 to 14 hold clk_core flops and chain 15 clk_fab flops.
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]
    scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set outside [at_mean_arrival clk_core]
set_input_delay {*}$outside -max [expr {$core_period / 5}] [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max [expr {$core_period / 5}] $core_scan_out
set_output_delay {*}$outside -min 0 $core_scan_out
set outside [at_mean_arrival clk_fab]
set_output_delay {*}$outside -max [expr {$fab_period / 5}] [get_ports {scan_out[15]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[15]}]

# RESETS
# rst_core_n asserts asynchronously and is released through crb_reset_sync. The bound keeps the
# port-to-synchronizer wire short, and the synchronizer, not the port, decides the release edge, so hold is
# not checked.
set_input_delay -clock clk_core 0 [get_ports rst_core_n]
set_max_delay -ignore_clock_latency $core_period -from [get_ports rst_core_n]
set_false_path -hold -from [get_ports rst_core_n]

# rst_fab_n is the fabric's HRESETn. It asserts asynchronously and is released synchronously to clk_fab
# within the north ports' budget, so its release is timed, as recovery and removal, into the AHB port's
# flops and the fabric side's synchronizer.
set outside [at_mean_arrival clk_fab]
set_input_delay {*}$outside -max 1250 [get_ports rst_fab_n]
set_input_delay {*}$outside -min 0 [get_ports rst_fab_n]

# CROSSINGS clk_core and clk_fab
# The clocks are asynchronous. Every crossing goes through a crb_sync two-flop synchronizer or is data held
# stable under a synchronized request and acknowledge, so one clk_core period bounds the skew among the bits
# of a word, and hold across the crossing has no meaning.
set_max_delay -ignore_clock_latency $core_period -from [get_clocks clk_core] -to [get_clocks clk_fab]
set_max_delay -ignore_clock_latency $core_period -from [get_clocks clk_fab] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_fab]
set_false_path -hold -from [get_clocks clk_fab] -to [get_clocks clk_core]
