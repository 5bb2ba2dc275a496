# Swaps every second RVT standard cell for its SLVT twin, which puts far more than a third of the cells on SLVT.
set db [ord::get_db]
set turn 0
foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp {^(.*)_ASAP7_75t_R$} [[$inst getMaster] getName] -> base]} continue
    set twin [$db findMaster ${base}_ASAP7_75t_SL]
    if {$twin eq "NULL" || [incr turn] % 2} continue
    $inst swapMaster $twin
}
