# Moves one tag-context macro onto another.
set tag_macros {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram7_256x32"} { lappend tag_macros $inst }
}
set target [[lindex $tag_macros 1] getBBox]
[lindex $tag_macros 0] setPlacementStatus PLACED
[lindex $tag_macros 0] setLocation [expr {[$target xMin] + 1000}] [$target yMin]
