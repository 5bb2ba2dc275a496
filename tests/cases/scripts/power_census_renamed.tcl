# Renames the first inverter on a flop's QN net, so that the census names a cell that the database does not
# hold and the split by cell group cannot place it.
foreach inst [[ord::get_db_block] getInsts] {
    if {![string match INVx* [[$inst getMaster] getName]]} continue
    set driver [[[$inst findITerm A] getNet] getFirstOutput]
    if {$driver ne "NULL" && [[$driver getMTerm] getName] eq "QN"} {
        puts "damage: [$inst getName] renamed"
        $inst rename damaged_flop_inverter
        break
    }
}
