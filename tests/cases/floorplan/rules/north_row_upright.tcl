# Turns the first flipped north-row macro back upright, so that its clock pin lies at the far end of the channel.
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram7_256x256" && [$inst getOrient] eq "R180"} {
        $inst setPlacementStatus PLACED
        $inst setOrient MY
        break
    }
}
