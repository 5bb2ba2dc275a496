source [file dirname [info script]]/read_corner.tcl

proc fail {reason} {
    puts "worst paths: FAIL $reason"
    exit 1
}

# INPUTS
foreach name {DATABASE SDC SPEF REQUESTS OUTPUT} {
    if {![info exists ::env($name)] || ![file exists $::env($name)]} { fail "no file for $name" }
}
if {[catch {read_db $::env(DATABASE)} message]} { fail "cannot read $::env(DATABASE): $message" }

# The flow writes the slow library's name into set_driving_cell, so the copy that is read names the corner's.
set file [open $::env(SDC)]
set constraints [regsub -all {_(SS|TT|FF)_nldm_} [read $file] "_$::env(CORNER)_nldm_"]
close $file
set copy [file join $::env(OUTPUT) constraints_$::env(CORNER).sdc]
set file [open $copy w]
puts -nonewline $file $constraints
close $file
if {[catch {read_sdc $copy} message]} { fail "cannot read the constraints: $message" }
set_propagated_clock [all_clocks]
if {[catch {read_spef $::env(SPEF)} message]} { fail "cannot read $::env(SPEF): $message" }

# Clock pins of the macros stand for "macros" as a start.
proc objects {name} {
    if {$name eq "macros"} {
        set pins {}
        foreach inst [[ord::get_db_block] getInsts] {
            if {[[$inst getMaster] isBlock]} { lappend pins [get_pins "[$inst getName]/clk"] }
        }
        return $pins
    }
    if {[string first / $name] < 0} { return [get_ports $name] }
    get_pins $name
}

# PATHS
# One request a line: label, max or min, start, end (a pin, a port, "macros" or "-" for any).
set file [open $::env(REQUESTS)]
foreach line [split [string trim [read $file]] \n] {
    lassign [split $line \t] label delay from to
    set options [list -path_delay $delay -group_path_count 1 -fields {fanout cap slew} -digits 1]
    if {$from ne "-"} { lappend options -from [objects $from] }
    if {$to ne "-"} { lappend options -to [objects $to] }
    puts "path: $label"
    report_checks {*}$options
}
close $file
puts "worst paths: reported"
