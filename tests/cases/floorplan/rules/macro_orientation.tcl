# Turns the first mirrored data buffer macro to R0, so that its pins face away from the channel.
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram7_256x256" && [$inst getOrient] eq "MY"} {
        $inst setPlacementStatus PLACED
        $inst setOrient R0
        break
    }
}
