# The functional constraints with one more delay on a port that the block does not have.
source constraints/crb_func.sdc
set_input_delay -clock clk_core 100 [get_ports req_tag]
