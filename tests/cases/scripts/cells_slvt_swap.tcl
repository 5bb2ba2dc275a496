# Swaps every second RVT standard cell for its SLVT twin, which puts far more than a third of the cells on SLVT.
# Cells under dont_touch, such as the SRAM clock branches' buffers, refuse a new master and are passed by.
set db [ord::get_db]
set turn 0
foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp {^(.*)_ASAP7_75t_R$} [[$inst getMaster] getName] -> base]} continue
    set twin [$db findMaster ${base}_ASAP7_75t_SL]
    if {$twin eq "NULL" || [$inst isDoNotTouch] || [incr turn] % 2} continue
    $inst swapMaster $twin
}
