# Inputs of a gate that carry one signal are timed one at a time, as OpenROAD times them at sign-off. Timed
# as switching together, write_timing_model gave crb-eco1's ahb_hrdata[9] a clk_scan arc 8 ps longer than
# flat timing in the same session.
set_joint_inputs 0
