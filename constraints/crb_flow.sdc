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
set_input_delay -clock clk_scan -max 1000 -add_delay [get_ports {scan_in[*] scan_en}]
set_input_delay -clock clk_scan -min 0 -add_delay [get_ports {scan_in[*] scan_en}]
set_output_delay -clock clk_scan -max 1000 -add_delay [get_ports {scan_out[*]}]
set_output_delay -clock clk_scan -min 0 -add_delay [get_ports {scan_out[*]}]
