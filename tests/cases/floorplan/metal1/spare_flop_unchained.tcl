# Ties the scan input of each spare flop that a metal-only ECO put into a chain back to its group's tie net.
set block [ord::get_db_block]
set count 0
foreach inst [$block getInsts] {
    if {![regexp {^(spare_\d+)_\d+$} [$inst getName] -> group] || ![string match SDFH* [[$inst getMaster] getName]]} continue
    set tie [$block findNet ${group}_low]
    set scan_in [$inst findITerm SI]
    if {[$scan_in getNet] eq $tie} continue
    $scan_in disconnect
    $scan_in connect $tie
    incr count
}
if {!$count} { error "no spare flop is in a chain" }
