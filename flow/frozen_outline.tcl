# DIE AND CORE
# Both are taken from the reference database's table in place of the outline that flow/outline.tcl derives
# from the netlist's area.
set input [open $::env(FROZEN_OUTLINE)]
foreach line [split [string trim [read $input]] \n] {
    set fields [split $line \t]
    switch [lindex $fields 0] {
        dbu { set dbu [lindex $fields 1] }
        die - core { set area([lindex $fields 0]) [lmap value [lrange $fields 1 4] { expr {double($value) / $dbu}}] }
    }
}
close $input

set ::env(DIE_AREA) [join $area(die)]
set ::env(CORE_AREA) [join $area(core)]
unset -nocomplain ::env(CORE_UTILIZATION)
puts "frozen_outline: die $::env(DIE_AREA), core $::env(CORE_AREA) from $::env(FROZEN_OUTLINE)"
