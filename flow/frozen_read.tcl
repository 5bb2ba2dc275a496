read_db $::env(DATABASE)
set block [ord::get_db_block]
set output [open $::env(OUTPUT) w]
puts $output "dbu\t[$block getDbUnitsPerMicron]"

# OUTLINE
foreach {name box} [list die [$block getDieArea] core [$block getCoreArea]] {
    puts $output [join [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]] \t]
}

# SIGNAL PINS
# The supply pins are the grid's top straps, which the grid script draws again.
set count 0
foreach term [$block getBTerms] {
    if {[$term getSigType] in {POWER GROUND}} continue
    set pins [$term getBPins]
    if {[llength $pins] != 1 || [llength [[lindex $pins 0] getBoxes]] != 1} {
        error "[$term getName] has [llength $pins] pins, not one pin of one shape"
    }
    set pin [lindex $pins 0]
    set box [lindex [$pin getBoxes] 0]
    puts $output [join [list pin [$term getName] [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] \
        [$box yMax] [$pin getPlacementStatus]] \t]
    incr count
}
close $output
puts "frozen_read: [$block getName], $count signal pins, die and core written to $::env(OUTPUT)"
