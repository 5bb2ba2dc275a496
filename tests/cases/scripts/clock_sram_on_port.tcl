# Moves the first SRAM clock pin from its tree leaf to the clk_core port, so that it arrives far too early.
set block [ord::get_db_block]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set pin [$inst findITerm clk]
        $pin disconnect
        $pin connect [[$block findBTerm clk_core] getNet]
        puts "clock: [$inst getName]/clk on the clk_core port"
        break
    }
}
