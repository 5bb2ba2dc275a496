set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# PORT BUFFERS AT THEIR PINS
# Global placement can leave a port's buffer far inside the block, where a timing model of the block lumps
# the long port net into the arc's table and misses its RC, against a driving cell at an input too. Such a
# buffer, or an inverter that timing repair put there, is moved next to its pin, inside the core, and
# detailed placement legalizes it. After the tree's repair the buffers are moved again and kept from later
# repair (::port_buffers_keep), since that repair can take out the cell at the pin and leave the port on one
# far inside.
set limit [expr {round($::env(PORT_BUFFER_MAX_UM) * $dbu)}]
set core [$block getCoreArea]
set margin [expr {2 * [[[lindex [$block getRows] 0] getSite] getHeight]}]
set keep_outs {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend keep_outs [$inst getBBox] }
}
foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} { lappend keep_outs [$blockage getBBox] }
}
set ports 0
set moved 0
set kept 0
foreach bterm [$block getBTerms] {
    set direction [$bterm getIoType]
    if {$direction ni {INPUT OUTPUT} || [$bterm getNet] eq "NULL" || [$bterm getSigType] eq "CLOCK"} continue
    set cells {}
    foreach iterm [[$bterm getNet] getITerms] {
        if {$direction eq "OUTPUT" && [$iterm isOutputSignal]} { lappend cells [$iterm getInst] }
        if {$direction eq "INPUT" && [$iterm isInputSignal]} { lappend cells [$iterm getInst] }
    }
    if {[llength $cells] != 1 || ![regexp {^(BUF|INV)} [[[lindex $cells 0] getMaster] getName]]} continue
    set buffer [lindex $cells 0]
    if {[info exists ::port_buffers_keep] && $::port_buffers_keep} { $buffer setDoNotTouch 1 }
    incr ports

    set pin [$bterm getBBox]
    set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
    set box [$buffer getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {abs($x - $pin_x) + abs($y - $pin_y) <= $limit} continue

    set target_x [expr {min(max($pin_x, [$core xMin] + $margin), [$core xMax] - $margin - [$box getDX])}]
    set target_y [expr {min(max($pin_y, [$core yMin] + $margin), [$core yMax] - $margin - [$box getDY])}]
    set blocked 0
    foreach keep_out $keep_outs {
        if {$target_x + [$box getDX] > [$keep_out xMin] && $target_x < [$keep_out xMax] &&
            $target_y + [$box getDY] > [$keep_out yMin] && $target_y < [$keep_out yMax]} { set blocked 1 }
    }
    if {$blocked} {
        incr kept
        continue
    }
    $buffer setLocation $target_x $target_y
    incr moved
}
puts "port_buffers: $moved of $ports port buffers moved to within [expr {$limit / $dbu}] um of their pins, $kept left where a macro or channel lies at the pin"
