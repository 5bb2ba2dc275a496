# Moves one scan flop into the middle of the pin channel east of the first mirrored data buffer macro.
set block [ord::get_db_block]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram7_256x256" && [$inst getOrient] eq "MY"} {
        set box [$inst getBBox]
        set x [expr {[$box xMax] + 10000}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        break
    }
}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        $inst setLocation $x $y
        break
    }
}
