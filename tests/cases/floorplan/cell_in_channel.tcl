# Moves one flop into the middle of bank 1's pin channel.
set block [ord::get_db_block]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram7_256x256" && [regexp {u_data_buf\D*1\D+0} [$inst getName]]} {
        set box [$inst getBBox]
        set x [expr {[$box xMax] + 10000}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        $inst setLocation $x $y
        break
    }
}
