# Turns the west half of bank 0 to R0, so that its pins face away from the channel.
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram7_256x256" && [regexp {u_data_buf\D*0\D+0} [$inst getName]]} {
        $inst setPlacementStatus PLACED
        $inst setOrient R0
    }
}
