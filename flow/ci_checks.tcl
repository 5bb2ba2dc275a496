source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
foreach lib $::env(LIB_FILES) { read_liberty $lib }
read_db $::env(RESULTS_DIR)/$::env(STAGE).odb
set block [ord::get_db_block]
if {[info exists ::env(DAMAGE)] && $::env(DAMAGE) ne ""} {
    source $::env(DAMAGE)
}
set failures 0
proc fail {text} {
    puts "ci: FAIL $text"
    incr ::failures
}

# CONSTRAINTS THAT MATCH NOTHING
# Every query of the mode's constraints must find something on the placed netlist.
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename $query ::unmatched_$query
    proc $query {args} [string map [list QUERY $query] {
        set found [::unmatched_QUERY {*}$args]
        if {![llength $found] && "-quiet" ni $args} { fail "$::sdc_file: QUERY $args matches nothing" }
        return $found
    }]
}
set sdc_file $::env(SDC)
read_sdc $sdc_file
source $::env(PROJECT_ROOT)/flow/setrc.tcl

# UNCONSTRAINED ENDPOINTS
estimate_parasitics -placement
with_output_to_variable text { check_setup -unconstrained_endpoints -verbose }
foreach line [split $text \n] {
    if {[string trim $line] ne ""} { fail "$sdc_file: [string trim $line]" }
}

# MACROS
# Placed, fixed, inside the core, on the manufacturing grid and apart from each other.
set core [$block getCoreArea]
set grid [expr {int(round([[ord::get_db_tech] getManufacturingGrid]))}]
set macros [lsearch -all -inline -not [lmap inst [$block getInsts] {
    expr {[[$inst getMaster] isBlock] ? $inst : ""}
}] {}]
foreach inst $macros {
    set box [$inst getBBox]
    set name [$inst getName]
    if {![$inst isFixed]} { fail "macro $name is not fixed" }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        fail "macro $name lies outside the core"
    }
    if {$grid > 0 && ([$box xMin] % $grid || [$box yMin] % $grid)} { fail "macro $name is off the manufacturing grid" }
    foreach other $macros {
        if {$other eq $inst} continue
        set other_box [$other getBBox]
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            fail "macro $name overlaps [$other getName]"
        }
    }
}

# SUPPLIES
# Every supply pin on its net, and each supply net one connected grid.
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ni {POWER GROUND}} continue
        if {[$iterm getNet] eq "NULL"} { fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected" }
    }
}
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} { fail "supply $net: $message" }
}

puts "ci: $sdc_file, [llength $macros] macros, $failures failures"
if {$failures} { exit 1 }
