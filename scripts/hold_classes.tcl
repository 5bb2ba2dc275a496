source [file dirname [info script]]/read_corner.tcl

proc fail {reason} {
    puts "hold classes: FAIL $reason"
    exit 1
}

# INPUTS
foreach name {DATABASE SDC SPEF OUTPUT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { fail "$name is not set" }
}
foreach name {DATABASE SDC} {
    if {![file isfile $::env($name)]} { fail "no file $::env($name)" }
}
set estimate [expr {$::env(SPEF) eq "global-route"}]
if {!$estimate && ![file isfile $::env(SPEF)]} { fail "no file $::env(SPEF)" }
if {[catch {read_db $::env(DATABASE)} message]} { fail "cannot read $::env(DATABASE): $message" }
set block [ord::get_db_block]
if {$block eq "NULL"} { fail "$::env(DATABASE) holds no block" }
if {[info exists ::env(DAMAGE)] && $::env(DAMAGE) ne ""} {
    puts "hold: damaged by $::env(DAMAGE)"
    source $::env(DAMAGE)
}

# CONSTRAINTS
# The flow writes the slow library's name into set_driving_cell, so the copy that is read names the corner's.
set file [open $::env(SDC)]
set constraints [regsub -all {_(SS|TT|FF)_nldm_} [read $file] "_$::env(CORNER)_nldm_"]
close $file
set copy [file join $::env(OUTPUT) constraints_$::env(CORNER).sdc]
set file [open $copy w]
puts -nonewline $file $constraints
close $file
if {[catch {read_sdc $copy} message]} { fail "cannot read the constraints $::env(SDC): $message" }
set_propagated_clock [all_clocks]

# PARASITICS
# Extracted ones, or before detailed routing the global route's estimate, as the flow's own repair saw them.
if {$estimate} {
    source [file dirname [file normalize [info script]]]/../flow/setrc.tcl
    if {[catch {estimate_parasitics -global_routing} message]} {
        fail "no global-route estimate on $::env(DATABASE): $message"
    }
    puts "hold: $::env(DATABASE), $::env(CORNER), parasitics estimated from the global route"
} else {
    if {[catch {read_spef $::env(SPEF)} message]} { fail "cannot read $::env(SPEF): $message" }
    with_output_to_variable annotation { report_parasitic_annotation }
    if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
        fail "no annotation count after reading $::env(SPEF)"
    }
    # Spare cells drive nothing, so their outputs count as unannotated drivers.
    foreach inst [$block getInsts] {
        if {![string match spare_* [$inst getName]]} continue
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] eq "NULL"} { incr unannotated -1 }
        }
    }
    set net_count [llength [$block getNets]]
    if {$unannotated > 0.01 * $net_count} {
        fail "$unannotated of $net_count nets have no parasitics in $::env(SPEF)"
    }
    puts "hold: $::env(DATABASE), $::env(CORNER), $unannotated drivers without parasitics"
}

set units [$block getDbUnitsPerMicron]
proc area {inst} {
    set master [$inst getMaster]
    expr {double([$master getWidth]) * [$master getHeight] / $::units / $::units}
}

# Buffers and inverters pass a path on. Every scan flop drives its functional loads through an inverter,
# and repair splits nets with inverter pairs as well as buffers.
proc passes {inst} { regexp {^(BUF|HB|INV|CKINV|DLY)} [[$inst getMaster] getName] }
proc is_port {object} { string match *dbBTerm $object }
proc is_hold {inst} { regexp {^hold[0-9]+$} [$inst getName] }
proc plain {name} { string map {\\ {}} $name }

# TRACING
# Sinks of a net past any buffers and inverters: instance pins and output ports.
proc sinks_after {net} {
    set sinks {}
    set nets [list $net]
    set seen {}
    while {[llength $nets]} {
        set nets [lassign $nets net]
        if {$net eq "NULL" || [dict exists $seen $net]} continue
        dict set seen $net 1
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[passes $inst]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal]} { lappend nets [$output getNet] }
                }
            } else {
                lappend sinks $iterm
            }
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT"} { lappend sinks $bterm }
        }
    }
    return $sinks
}

# Driver of a net before any buffers and inverters, with the hold buffers passed on the way.
proc driver_before {net} {
    set passed {}
    while {$net ne "NULL" && $net ne ""} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm }
        }
        if {$driver eq ""} {
            foreach bterm [$net getBTerms] {
                if {[$bterm getIoType] eq "INPUT"} { return [list $bterm $passed] }
            }
            return [list "" $passed]
        }
        set inst [$driver getInst]
        if {![passes $inst]} { return [list $driver $passed] }
        if {[is_hold $inst]} { lappend passed $inst }
        set net ""
        foreach input [$inst getITerms] {
            if {[$input isInputSignal]} { set net [$input getNet] }
        }
    }
    return [list "" $passed]
}

proc input_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} { return [$iterm getNet] }
    }
    return NULL
}
proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getNet] }
    }
    return NULL
}

# Timer pin of a database pin or port, and back.
proc timer_pin {object} {
    if {[is_port $object]} { return [get_ports [$object getName]] }
    get_pins "[[$object getInst] getName]/[[$object getMTerm] getName]"
}
proc database_pin {pin} {
    set name [get_full_name $pin]
    set slash [string last / $name]
    if {$slash < 0} { return [$::block findBTerm $name] }
    set inst [$::block findInst [string range $name 0 [expr {$slash - 1}]]]
    if {$inst eq "NULL"} { return "" }
    $inst findITerm [string range $name [expr {$slash + 1}] end]
}

proc hold_slack {object} {
    set slack [get_property [timer_pin $object] slack_min]
    expr {$slack eq "INF" ? 1e30 : $slack}
}

# DOMAINS
# clk_scan reaches every flop through the clock muxes, so a flop's domain is the functional clock that reaches it.
set domain {}
foreach clock {clk_core clk_fab} {
    foreach cell [all_registers -clock $clock -cells] { dict set domain [[sta::sta_to_db_inst $cell] getName] $clock }
}
proc domain_of {inst} {
    if {[dict exists $::domain [$inst getName]]} { return [dict get $::domain [$inst getName]] }
    return "no clock"
}

# Edge of the die nearest a port.
proc edge_of {bterm} {
    set box [$bterm getBBox]
    set die [$::block getDieArea]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set gaps [list [list west [expr {$x - [$die xMin]}]] [list east [expr {[$die xMax] - $x}]] \
        [list south [expr {$y - [$die yMin]}]] [list north [expr {[$die yMax] - $y}]]]
    lindex [lsort -integer -index 1 $gaps] 0 0
}

proc start_kind {start} {
    if {$start eq ""} { return none }
    if {[is_port $start]} { return port }
    set master [[$start getInst] getMaster]
    if {[$master isBlock]} { return macro }
    if {[string match TIE* [$master getName]]} { return tie }
    if {[$master isSequential]} { return register }
    return logic
}

# CLASSES
# Class of a path from its start (register or macro output, input port) to its end.
proc classify {start end} {
    if {[is_port $end]} {
        set name [$end getName]
        if {[string match scan_* $name]} { return "scan port [regsub {\[.*} $name {}], [edge_of $end]" }
        return "output port, [edge_of $end]"
    }
    if {[start_kind $start] eq "port"} {
        set name [$start getName]
        if {[string match scan_* $name]} { return "scan port [regsub {\[.*} $name {}], [edge_of $start]" }
        return "input port, [edge_of $start]"
    }
    set inst [$end getInst]
    set master [$inst getMaster]
    set pin [[$end getMTerm] getName]
    if {[$master isBlock]} {
        return "SRAM input, [regsub {\[.*} $pin {}]"
    }
    if {[string match ICG* [$master getName]]} { return "other, clock gate enable" }
    set kind [start_kind $start]
    set clock [domain_of $inst]
    if {$pin eq "SI" && $kind eq "register"} {
        return [expr {$clock eq "clk_fab" ? "scan link, clk_fab chain 15" : "scan link, $clock chains"}]
    }
    if {$pin eq "D" && $kind eq "register"} { return "flop to flop, $clock" }
    if {$pin eq "D" && $kind eq "macro"} { return "SRAM output to flop, $clock" }
    if {![$master isSequential]} { return "other, [$master getName] input from $kind" }
    return "other, $pin pin of a flop from $kind"
}

# HOLD BUFFERS
# A buffer is classed by the endpoint it reaches past buffers and inverters, and by the start before them.
# Where it reaches several endpoints, the one with the least hold slack decides. Where logic lies on either
# side, the worst hold path through the buffer gives both ends instead.
set hold_buffers {}
set hold_count 0
set hold_area 0.0
foreach inst [$block getInsts] {
    if {![is_hold $inst]} continue
    lappend hold_buffers $inst
    incr hold_count
    set hold_area [expr {$hold_area + [area $inst]}]
}
if {$hold_count == 0} { fail "no hold<N> instance in $::env(DATABASE)" }

set classes {}
set modes {}
set areas {}
set unclassified {}
set mixed 0
set timed 0
set listing [open [file join $::env(OUTPUT) buffers.tsv] w]
puts $listing [join {buffer master area_um2 class mode func_slack_ps shift_slack_ps start end endpoints decided_by} "\t"]
foreach inst $hold_buffers {
    set sinks [sinks_after [output_net $inst]]
    lassign [driver_before [input_net $inst]] start passed
    if {![llength $sinks]} {
        lappend unclassified "[$inst getName] reaches no endpoint"
        continue
    }

    # Worst hold path through the buffer in each mode: clk_scan is the shift mode, the others the functional one.
    set output [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == output"]
    set mode_slack(func) 1e30
    set mode_slack(shift) 1e30
    set worst_path ""
    foreach path [find_timing_paths -path_delay min -through $output -group_path_count 1 -sort_by_slack] {
        set which [expr {[get_name [get_property $path startpoint_clock]] eq "clk_scan" ? "shift" : "func"}]
        set mode_slack($which) [expr {min($mode_slack($which), [get_property $path slack])}]
        if {$worst_path eq ""} { set worst_path $path }
    }
    if {$worst_path eq ""} {
        lappend unclassified "[$inst getName] is on no timed path"
        continue
    }
    set mode [expr {abs($mode_slack(func) - $mode_slack(shift)) < 0.1 ? "both" : ($mode_slack(func) < $mode_slack(shift) ? "func" : "shift")}]

    set decided structure
    set logic [expr {[start_kind $start] eq "logic"}]
    foreach sink $sinks {
        if {![is_port $sink] && ![[[$sink getInst] getMaster] isSequential] && ![[[$sink getInst] getMaster] isBlock]} {
            set logic 1
        }
    }
    if {$logic} {
        set start [database_pin [get_property $worst_path startpoint]]
        set end [database_pin [get_property $worst_path endpoint]]
        set decided timing
        incr timed
    } elseif {[llength $sinks] > 1} {
        set end [lindex [lsort -real -index 1 [lmap sink $sinks { list $sink [hold_slack $sink] }]] 0 0]
        set others [lsort -unique [lmap sink $sinks { classify $start $sink }]]
        if {[llength $others] > 1} { incr mixed }
    } else {
        set end [lindex $sinks 0]
    }
    if {$start eq "" || $end eq ""} {
        lappend unclassified "[$inst getName] has no [expr {$start eq "" ? "start" : "end"}]"
        continue
    }
    set class [classify $start $end]
    dict incr classes $class
    dict set modes $class $mode [expr {([dict exists $modes $class $mode] ? [dict get $modes $class $mode] : 0) + 1}]
    dict set areas $class [expr {([dict exists $areas $class] ? [dict get $areas $class] : 0.0) + [area $inst]}]
    set start_name [expr {[is_port $start] ? [$start getName] : "[[$start getInst] getName]/[[$start getMTerm] getName]"}]
    set end_name [expr {[is_port $end] ? [$end getName] : "[[$end getInst] getName]/[[$end getMTerm] getName]"}]
    puts $listing [join [list [$inst getName] [[$inst getMaster] getName] [format %.4f [area $inst]] $class $mode \
        [format %.2f $mode_slack(func)] [format %.2f $mode_slack(shift)] [plain $start_name] [plain $end_name] [llength $sinks] \
        $decided] "\t"]
}
close $listing

# TABLE
# The mode column counts each class's buffers by the mode of their worst hold path, "both" where the two are
# within 0.1 ps.
puts [format "hold: %-36s %-24s %7s %10s %8s" class "worst in mode" count "area um2" "share %"]
set class_count 0
set class_area 0.0
foreach class [lsort [dict keys $classes]] {
    set count [dict get $classes $class]
    set class_area_one [dict get $areas $class]
    incr class_count $count
    set class_area [expr {$class_area + $class_area_one}]
    set mode_text [join [lmap {mode number} [lsort -stride 2 -index 1 -integer -decreasing [dict get $modes $class]] {
        expr {[dict size [dict get $modes $class]] == 1 ? $mode : "$mode $number"}
    }] ", "]
    puts [format "hold: %-36s %-24s %7d %10.2f %8.2f" $class $mode_text $count $class_area_one \
        [expr {100.0 * $class_area_one / $hold_area}]]
}
puts [format "hold: %-36s %-24s %7d %10.2f %8.2f" total "" $class_count $class_area [expr {100.0 * $class_area / $hold_area}]]
puts [format "hold: %-36s %-24s %7d %10.2f" "hold<N> instances" "" $hold_count $hold_area]
puts "hold: $mixed buffers reach endpoints of more than one class, $timed classed by their worst hold path"

# SCAN LINKS
# Each scan flop's SI traced back past buffers and inverters to the flop before it in its chain, then that
# link's worst hold path in the capture flop's functional clock. The skew is the one the hold check sees:
# capture arrival late, less the reconvergence credit, less launch arrival early.
set links [open [file join $::env(OUTPUT) scan_links.tsv] w]
puts $links [join {launch capture clock same_leaf launch_ps capture_ps crpr_ps skew_ps slack_ps link_delay_ps buffers} "\t"]
set link_rows {}
set untraced 0
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    lassign [driver_before [[$inst findITerm SI] getNet]] start passed
    if {[start_kind $start] ne "register"} {
        if {[start_kind $start] ne "port"} { incr untraced }
        continue
    }
    set launch [$start getInst]
    set clock [domain_of $inst]
    set launch_clock_pin [get_pins "[$launch getName]/CLK"]
    set paths [find_timing_paths -path_delay min -from $launch_clock_pin -to [get_pins "[$inst getName]/SI"] \
        -group_path_count 2]
    set path ""
    foreach candidate $paths {
        if {[get_name [get_property $candidate startpoint_clock]] eq $clock} { set path $candidate }
    }
    if {$path eq ""} {
        incr untraced
        continue
    }
    set slack [tcl::mathfunc::min {*}[lmap candidate $paths { get_property $candidate slack }]]
    set launch_arrival [get_property $launch_clock_pin arrival_min_rise]
    set capture_arrival [expr {1e12 * [$path target_clk_arrival]}]
    set crpr [expr {1e12 * [$path check_crpr]}]
    set skew [expr {$capture_arrival + $crpr - $launch_arrival}]
    set points [get_property $path points]
    set link_delay [expr {[get_property [lindex $points end] arrival] - [get_property [lindex $points 0] arrival]}]
    set same_leaf [expr {[[$launch findITerm CLK] getNet] eq [[$inst findITerm CLK] getNet]}]
    lappend link_rows [list $skew [llength $passed] $same_leaf $slack $link_delay $clock]
    puts $links [join [list [plain [$launch getName]] [plain [$inst getName]] $clock $same_leaf [format %.2f $launch_arrival] \
        [format %.2f $capture_arrival] [format %.2f $crpr] [format %.2f $skew] [format %.2f $slack] \
        [format %.2f $link_delay] [llength $passed]] "\t"]
}
close $links
if {![llength $link_rows]} { fail "no scan link traced from flop to flop" }

# Histogram of the skew in 5 ps bins, links with and without hold buffers.
puts "hold: scan links by clock skew at $::env(CORNER) (capture late less credit less launch early), 5 ps bins"
puts [format "hold: %-16s %7s %10s %9s %9s %8s" "skew ps" links "same leaf" buffered buffers "per link"]
set bins {}
set totals {}
foreach row $link_rows {
    lassign $row skew buffers same_leaf
    set bin [expr {5 * int(floor($skew / 5.0))}]
    dict incr bins $bin
    foreach {key value} [list same $same_leaf buffered [expr {$buffers > 0}] buffers $buffers] {
        dict set totals $bin,$key [expr {([dict exists $totals $bin,$key] ? [dict get $totals $bin,$key] : 0) + $value}]
    }
}
foreach bin [lsort -integer [dict keys $bins]] {
    set count [dict get $bins $bin]
    set buffered [dict get $totals $bin,buffered]
    puts [format "hold: %+5d to %+5d    %7d %10d %9d %9d %8.2f" $bin [expr {$bin + 5}] $count [dict get $totals $bin,same] \
        $buffered [dict get $totals $bin,buffers] [expr {$buffered ? double([dict get $totals $bin,buffers]) / $buffered : 0.0}]]
}

set link_buffers 0
set buffered_links 0
foreach row $link_rows {
    lassign $row skew buffers
    incr link_buffers $buffers
    if {$buffers} { incr buffered_links }
}
foreach group {0 1} label {"without hold buffers" "with hold buffers"} {
    set skews {}
    foreach row $link_rows {
        if {([lindex $row 1] > 0) == $group} { lappend skews [lindex $row 0] }
    }
    if {![llength $skews]} continue
    puts [format "hold: %d scan links %s, skew %.1f to %.1f ps, mean %.1f ps" [llength $skews] $label \
        [tcl::mathfunc::min {*}$skews] [tcl::mathfunc::max {*}$skews] [expr {[tcl::mathop::+ {*}$skews] / [llength $skews]}]]
}
foreach group {1 0} label {"on one leaf net" "on different leaf nets"} {
    set count 0
    set buffered 0
    set buffers 0
    foreach row $link_rows {
        if {[lindex $row 2] != $group} continue
        incr count
        if {[lindex $row 1]} { incr buffered }
        incr buffers [lindex $row 1]
    }
    puts [format "hold: %d scan links %s, %d of them with %d hold buffers" $count $label $buffered $buffers]
}
puts "hold: $link_buffers hold buffers on $buffered_links of [llength $link_rows] flop-to-flop scan links, $untraced scan flops not traced"

# MARGIN
# Buffers that each margin would take on the scan links, estimated from each link's slack without its buffers
# (slack less its QN-to-SI delay) and its own delay per buffer, or the mean one on links that have none.
set per_buffer {}
foreach row $link_rows {
    lassign $row skew buffers same_leaf slack link_delay
    if {$buffers} { lappend per_buffer [expr {$link_delay / $buffers}] }
}
if {[llength $per_buffer]} {
    set mean_per_buffer [expr {[tcl::mathop::+ {*}$per_buffer] / [llength $per_buffer]}]
    puts [format "hold: mean delay of a scan-link hold buffer %.1f ps" $mean_per_buffer]
    foreach margin {0 2 4 6 8 10 12} {
        set estimate 0
        foreach row $link_rows {
            lassign $row skew buffers same_leaf slack link_delay
            set step [expr {$buffers ? $link_delay / $buffers : $mean_per_buffer}]
            set bare [expr {$buffers ? $slack - $link_delay : $slack}]
            if {$bare < $margin} { incr estimate [expr {int(ceil(($margin - $bare) / $step))}] }
        }
        puts [format "hold: margin %2d ps, about %d scan-link hold buffers" $margin $estimate]
    }
}

# ENDPOINTS
# Hold slack of every timed endpoint (register and clock-gate inputs, macro inputs, output ports), for
# comparison with sign-off's.
set endpoints [open [file join $::env(OUTPUT) endpoints.tsv] w]
set pins [concat [all_registers -data_pins] [all_outputs]]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && ![string match ICG* [$master getName]]} continue
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [$iterm getNet] ne ""} {
            if {[[$iterm getNet] getSigType] eq "CLOCK"} continue
            lappend pins [timer_pin $iterm]
        }
    }
}
set written {}
foreach pin $pins {
    set name [plain [get_full_name $pin]]
    set slack [get_property $pin slack_min]
    if {[dict exists $written $name] || $slack eq "INF" || abs($slack) > 1e20} continue
    puts $endpoints "$name\t[format %.3f $slack]"
    dict set written $name 1
}
set written [dict size $written]
close $endpoints
puts "hold: $written endpoints with a hold check written"

# TOTALS
set verdict [format "%d hold buffers, %.2f um2, in %d classes" $class_count $class_area [dict size $classes]]
if {[llength $unclassified]} {
    puts "hold: unclassified: [join [lrange $unclassified 0 9] {; }]"
}
if {$class_count != $hold_count || abs($class_area - $hold_area) > 1e-6 * $hold_area} {
    fail [format "classes add up to %d buffers and %.2f um2, but the database has %d hold buffers of %.2f um2 (%d unclassified)" \
        $class_count $class_area $hold_count $hold_area [llength $unclassified]]
}
puts [format "figure hold_buffers %d" $hold_count]
puts [format "figure hold_buffer_area_um2 %.2f" $hold_area]
puts [format "figure scan_link_hold_buffers %d" $link_buffers]
puts "hold classes: pass $verdict"
