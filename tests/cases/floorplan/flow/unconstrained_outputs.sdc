# The functional constraints without the released-data output delays.
source constraints/crb_func.sdc
unset_output_delay -clock clk_core [get_ports {rel_tdata[*]}]
