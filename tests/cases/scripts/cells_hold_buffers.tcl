# Adds delay cells named as hold repair names its buffers, worth 15% of the standard cells' area.
set block [ord::get_db_block]
set buffer [[ord::get_db] findMaster HB4xp67_ASAP7_75t_R]
set cell_area 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} continue
    incr cell_area [expr {[$master getWidth] * [$master getHeight]}]
}
set added 0
for {set index 900000} {$added < 0.15 * $cell_area} {incr index} {
    odb::dbInst_create $block $buffer hold$index
    incr added [expr {[$buffer getWidth] * [$buffer getHeight]}]
}
