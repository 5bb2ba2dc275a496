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

# POWER BY CELL GROUP
# With a census file, the names of the flop inverters one per line, every cell but the macros goes to one
# group, and the group's count, area in um2 and power in W are printed: flops; the clock tree's buffers,
# its clock gates and every other cell that drives a clock net; hold buffers, named hold<N> by hold repair;
# flop inverters, as the census names them; other logic; and taps, end caps, fill and decap.
proc drives_clock {inst} {
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} continue
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} { return 1 }
    }
    return 0
}

if {[info exists ::env(CENSUS)] && $::env(CENSUS) ne ""} {
    set census [dict create]
    set file [open $::env(CENSUS)]
    foreach line [split [read $file] "\n"] {
        if {$line ne ""} { dict set census [string map {\\ ""} $line] 1 }
    }
    close $file
    set groups {flops clock hold inverters other physical}
    foreach group $groups {
        set cells($group) 0
        set area($group) 0.0
        set power($group) {0.0 0.0 0.0 0.0}
    }
    set corner [sta::cmd_corner]
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set found 0
    set clock_by_net 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock]} continue
        set master_name [$master getName]
        set name [string map {\\ ""} [$inst getName]]
        if {[regexp {^(TAPCELL|FILLER|DECAP)} $master_name]} {
            set group physical
        } elseif {[regexp {^(DFF|SDF)} $master_name]} {
            set group flops
        } elseif {[regexp {^ICG} $master_name] || [string match clkbuf_* $name]} {
            set group clock
        } elseif {[drives_clock $inst]} {
            set group clock
            incr clock_by_net
        } elseif {[regexp {^hold[0-9]+$} $name]} {
            set group hold
        } elseif {[dict exists $census $name]} {
            set group inverters
            incr found
        } else {
            set group other
        }
        incr cells($group)
        set area($group) [expr {$area($group) + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        set sums {}
        foreach total $power($group) part [sta::instance_power [sta::db_inst_to_sta $inst] $corner] {
            lappend sums [expr {$total + $part}]
        }
        set power($group) $sums
    }
    foreach group $groups {
        puts [format "group %s %d %.3f %s" $group $cells($group) $area($group) [join $power($group)]]
    }
    puts "group census $found of [dict size $census]"
    puts "group clock by net type only $clock_by_net"
}
