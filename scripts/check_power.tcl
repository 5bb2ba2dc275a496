source [file dirname [info script]]/read_corner.tcl
read_db $::env(DATABASE)
read_sdc $::env(SDC)
if {[info exists ::env(DAMAGE)] && $::env(DAMAGE) ne ""} {
    puts "power: damaged by $::env(DAMAGE)"
    source $::env(DAMAGE)
}
set_propagated_clock [all_clocks]

# PARASITICS
# Extracted ones from the routed database; before routing they are estimated from the placement.
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
    read_spef $::env(SPEF)
    puts "power: parasitics from $::env(SPEF)"
} else {
    source $::env(PROJECT_ROOT)/flow/setrc.tcl
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
    puts "power: parasitics estimated from the placement"
}

# ACTIVITY
read_saif -scope $::env(SCOPE) $::env(ACTIVITY)
report_activity_annotation

# POWER
report_power -digits 5
