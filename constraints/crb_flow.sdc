# scan_mode and scan_en stay free, so that placement, the clock tree and repair see both modes and shift
# paths get hold repair too.
set scan_free 1
source [file join [file dirname [info script]] crb_func.sdc]

set scan_period 5000

# CLOCK clk_scan
create_clock -name clk_scan -period $scan_period [get_ports clk_scan]
set_clock_uncertainty -setup 150 [get_clocks clk_scan]
set_clock_uncertainty -hold 10 [get_clocks clk_scan]
# clk_scan shares the clock muxes with the functional clocks, and only one of each pair passes a mux at a time.
set_clock_groups -logically_exclusive -group [get_clocks clk_scan] -group [get_clocks {clk_core clk_fab}]

# SCAN PORTS, clk_scan
# scan_en is a slow static enable from the tester, ahead of the first shift edge by a fifth of the period.
set outside [at_mean_arrival clk_scan]
set_input_delay {*}$outside -max 1000 -add_delay [get_ports {scan_in[*] scan_en}]
set_input_delay {*}$outside -min 0 -add_delay [get_ports {scan_in[*] scan_en}]
set_output_delay {*}$outside -max 1000 -add_delay [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 -add_delay [get_ports {scan_out[*]}]

# FUNCTIONAL PORTS, clk_scan
# The shift mode times every functional port against clk_scan, so repair sees those paths too.
set functional_in [get_ports {cpl_tdata[*] cpl_sop[*] cpl_eop[*] cpl_eop_dw0[*] cpl_eop_dw1[*] cpl_tvalid hdr_ready
    req_addr[*] req_len[*] req_queue[*] req_valid rel_tready
    ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready}]
set functional_out [get_ports {cpl_tready hdr_data[*] hdr_valid req_ready rel_tdata[*] rel_tkeep[*] rel_tlast
    rel_tuser[*] rel_tvalid ahb_hreadyout ahb_hrdata[*] ahb_hresp}]
set_input_delay {*}$outside -max 1000 -add_delay $functional_in
set_input_delay {*}$outside -min 0 -add_delay $functional_in
set_output_delay {*}$outside -max 1000 -add_delay $functional_out
set_output_delay {*}$outside -min 0 -add_delay $functional_out
