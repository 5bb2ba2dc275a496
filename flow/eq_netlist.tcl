read_db $::env(RESULTS_DIR)/$::env(STAGE).odb
set block [ord::get_db_block]

# The reference has no scan outputs, so a copy of the netlist drops them too.
foreach term [$block getBTerms] {
    if {[string match scan_out* [$term getName]]} {
        odb::dbBTerm_destroy $term
    }
}
write_verilog $::env(NETLIST)
