# Hangs 20 pF on the clk_core mux output, as a clock tree far larger than the block's would, which runs in idle too.
set block [ord::get_db_block]
set net [[[$block findInst u_core_clock_mux.u_mux] findITerm Y] getNet]
set_load 20000 [get_nets [$net getName]]
