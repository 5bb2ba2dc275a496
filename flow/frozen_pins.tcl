set block [ord::get_db_block]
set input [open $::env(FROZEN_OUTLINE)]
set pins [dict create]
foreach line [split [string trim [read $input]] \n] {
    set fields [split $line \t]
    switch [lindex $fields 0] {
        dbu { set dbu [lindex $fields 1] }
        die - core { set area([lindex $fields 0]) [lrange $fields 1 4] }
        pin { dict set pins [lindex $fields 1] [lrange $fields 2 end] }
    }
}
close $input

# PORTS
# The design must have the reference's signal ports, no more and no fewer.
set ports [lsort [lmap term [$block getBTerms] {
    if {[$term getSigType] in {POWER GROUND}} continue
    $term getName
}]]
set reference [lsort [dict keys $pins]]
if {$ports ne $reference} {
    set missing [lmap name $reference { if {$name in $ports} continue; set name }]
    set extra [lmap name $ports { if {$name in $reference} continue; set name }]
    error "frozen_pins: the design lacks [llength $missing] of the reference's ports ([lrange $missing 0 4]) and has\
        [llength $extra] more ([lrange $extra 0 4])"
}

# PINS
# Each pin is placed at the centre and with the size of its reference shape, on the same layer.
dict for {name shape} $pins {
    lassign $shape layer x1 y1 x2 y2
    place_pin -pin_name $name -layer $layer \
        -location [list [expr {($x1 + $x2) / 2.0 / $dbu}] [expr {($y1 + $y2) / 2.0 / $dbu}]] \
        -pin_size [list [expr {double($x2 - $x1) / $dbu}] [expr {double($y2 - $y1) / $dbu}]]
}

# CHECK
# Die, core and every pin must come out exactly as in the reference, since a pin that the placer moved onto
# another track would change the block's abstract.
set wrong {}
foreach {name box} [list die [$block getDieArea] core [$block getCoreArea]] {
    set found [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if {$found ne $area($name)} { lappend wrong "$name $found, reference $area($name)" }
}
dict for {name shape} $pins {
    set placed [[$block findBTerm $name] getBPins]
    if {[llength $placed] != 1} {
        lappend wrong "$name has [llength $placed] pins"
        continue
    }
    set pin [lindex $placed 0]
    set box [lindex [$pin getBoxes] 0]
    set found [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
        [$pin getPlacementStatus]]
    if {$found ne $shape} { lappend wrong "$name $found, reference $shape" }
}
if {[llength $wrong]} {
    error "frozen_pins: [llength $wrong] differences from the reference, first: [lindex $wrong 0]"
}
puts "frozen_pins: die, core and [dict size $pins] signal pins as in $::env(FROZEN_OUTLINE)"
