source /opt/signoff/sdc.tcl

set scan_period 5000

# MODE
# Both clock muxes select clk_scan, every scan flop takes its SI input, and the synchronized resets are held
# inactive by scan_mode.
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]

# CLOCK clk_scan
create_clock -name clk_scan -period $scan_period [get_ports clk_scan]
set_clock_uncertainty -setup 150 [get_clocks clk_scan]
set_clock_uncertainty -hold 10 [get_clocks clk_scan]

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The SRAM macros have a typical view only, so their delays take a wider 10% either way.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeram7_256x256 */fakeram7_256x32}]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells {*/fakeram7_256x256 */fakeram7_256x32}]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [get_ports {scan_out[*] cpl_tready hdr_data[*] hdr_valid ahb_hreadyout ahb_hrdata[*] ahb_hresp}]
set_load 10 [get_ports {req_ready rel_tdata[*] rel_tkeep[*] rel_tlast rel_tuser[*] rel_tvalid}]

set outside [at_mean_arrival clk_scan]

# SCAN PORTS, clk_scan
# The tester drives scan_in and strobes scan_out a fifth of the period from its edge.
set_input_delay {*}$outside -max 1000 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 1000 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]

# FUNCTIONAL PORTS, clk_scan
# The tester holds the functional inputs and ignores the functional outputs while the chains shift. They are
# timed against clk_scan with the scan ports' budget so that no path is left open.
set functional_in [get_ports {cpl_tdata[*] cpl_sop[*] cpl_eop[*] cpl_eop_dw0[*] cpl_eop_dw1[*] cpl_tvalid hdr_ready
    req_addr[*] req_len[*] req_queue[*] req_valid rel_tready
    ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready}]
set functional_out [get_ports {cpl_tready hdr_data[*] hdr_valid req_ready rel_tdata[*] rel_tkeep[*] rel_tlast
    rel_tuser[*] rel_tvalid ahb_hreadyout ahb_hrdata[*] ahb_hresp}]
set_input_delay {*}$outside -max 1000 $functional_in
set_input_delay {*}$outside -min 0 $functional_in
set_output_delay {*}$outside -max 1000 $functional_out
set_output_delay {*}$outside -min 0 $functional_out

# RESETS
# The tester holds both resets high while the chains shift. Their flops still take them asynchronously, clocked
# by clk_scan, so the bound keeps the wires short, and hold is not checked.
set_input_delay -clock clk_scan 0 [get_ports {rst_core_n rst_fab_n}]
set_max_delay -ignore_clock_latency 941 -from [get_ports {rst_core_n rst_fab_n}]
set_false_path -hold -from [get_ports {rst_core_n rst_fab_n}]
