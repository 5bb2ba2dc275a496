source $::env(SCRIPTS_DIR)/load.tcl
load_design start.odb start.sdc
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# START
# Names of the release database's cells, so that the edit can tell its own cells and touched nets apart.
set start_cells [dict create]
foreach inst [$block getInsts] {
    dict set start_cells [$inst getName] [concat [$inst getLocation] [$inst getOrient]]
}

# Every cell of the release database but the filler cells stays where it was.
proc check_start_cells {step} {
    set moved {}
    foreach inst [$::block getInsts] {
        set name [$inst getName]
        if {![dict exists $::start_cells $name] || [string match FILLER_* $name]} continue
        if {[dict get $::start_cells $name] ne [concat [$inst getLocation] [$inst getOrient]]} { lappend moved $name }
    }
    if {[llength $moved]} { error "$step moved [llength $moved] cells of the release database: [lrange $moved 0 4]" }
}
set touched_nets [dict create]

proc touch {net} {
    if {$net ne "NULL"} { dict set ::touched_nets [$net getName] $net }
}

# EDIT COMMANDS
# The gate change, written by scripts/eco_patch.py, is a list of these. The database keeps bus brackets in
# names escaped, as the flow's own cells have them.
proc db_name {name} {
    if {[string first "\\" $name] >= 0} { return $name }
    string map {[ \\[ ] \\]} $name
}

proc eco_cell {name master} {
    set name [db_name $name]
    set cell [$::db findMaster $master]
    if {$cell eq "NULL"} { error "no cell $master" }
    if {[$::block findInst $name] ne "NULL"} { error "$name already exists" }
    odb::dbInst_create $::block $cell $name
}

proc eco_net {name} {
    set name [db_name $name]
    set net [$::block findNet $name]
    if {$net eq "NULL"} { set net [odb::dbNet_create $::block $name] }
    return $net
}

proc pin_net {inst pin} {
    set iterm [[$::block findInst $inst] findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} { error "$inst/$pin is not connected" }
    return $net
}

# An input port's logic hangs on its port buffer. Where repair made that an inverter, a new inverter after it
# gives the port's value.
proc port_net {name} {
    set bterm [$::block findBTerm $name]
    if {$bterm eq "NULL"} { error "no port $name" }
    set loads [[$bterm getNet] getITerms]
    set buffer [[lindex $loads 0] getInst]
    set master [[$buffer getMaster] getName]
    if {[llength $loads] != 1 || ![regexp {^(BUF|INV)} $master]} { error "port $name has no single port buffer" }
    set net [[$buffer findITerm Y] getNet]
    if {[string match INV* $master]} {
        set inverter eco1_port_$name
        if {[$::block findInst $inverter] eq "NULL"} {
            eco_cell $inverter INVx1_ASAP7_75t_R
            eco_pin $inverter A $net
            eco_pin $inverter Y [eco_net ${inverter}_out]
        }
        set net [eco_net ${inverter}_out]
    }
    return $net
}

# A register by its name in the RTL, without the suffix that synthesis adds.
proc register {name} {
    set name [db_name $name]
    foreach inst [$::block getInsts] {
        set full [$inst getName]
        if {$full eq $name || [string first "$name\$" $full] == 0} { return $full }
    }
    error "no register $name"
}

proc eco_pin {inst pin net} {
    set iterm [[$::block findInst $inst] findITerm $pin]
    if {$iterm eq "NULL"} { error "no pin $inst/$pin" }
    touch [$iterm getNet]
    $iterm disconnect
    $iterm connect $net
    touch $net
}

proc eco_rewire {inst pin net} { eco_pin $inst $pin $net }

# Loads of a net, through buffers.
proc loads_through_buffers {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set master [[$iterm getInst] getMaster]
        if {[regexp {^(BUF|HB\d)} [$master getName]]} {
            set output [[[$iterm getInst] findITerm Y] getNet]
            if {$output ne "NULL"} { lappend loads {*}[loads_through_buffers $output] }
        } else {
            lappend loads $iterm
        }
    }
    return $loads
}

# PATCH
remove_fillers
global_route -start_incremental
source $::env(ECO_PATCH)

# RELEASE DECISION
# The release reads a line when it is written or may be skipped, and no error is on its way. Release 1.0 has
# one gate that takes the written and error flops for this. It now takes each through an OR with the busy
# flop, and the skip flop in place of the error flop, which keeps its other loads: the line's error flag
# and the scan chain.
set written [[$block findInst [register u_release.written_current]] findITerm QN]
set error [[$block findInst [register u_release.error_current]] findITerm QN]
set both {}
foreach written_load [loads_through_buffers [$written getNet]] {
    foreach error_load [loads_through_buffers [$error getNet]] {
        if {[$written_load getInst] eq [$error_load getInst]} { lappend both $written_load $error_load }
    }
}
if {[llength $both] != 2} { error "expected one gate fed by both the written and the error flop" }
lassign $both written_pin error_pin
puts "eco1: release decision gate [[$written_pin getInst] getName], pins [[$written_pin getMTerm] getName] and [[$error_pin getMTerm] getName]"

eco_cell eco1_busy INVx1_ASAP7_75t_R
eco_pin eco1_busy A [pin_net [register u_release.error_busy] QN]
eco_pin eco1_busy Y [eco_net eco1_busy_out]
eco_cell eco1_written_ready OR2x2_ASAP7_75t_R
eco_pin eco1_written_ready A [pin_net [register u_release.written_current] QN]
eco_pin eco1_written_ready B [eco_net eco1_busy_out]
eco_pin eco1_written_ready Y [eco_net eco1_written_ready_n_out]
eco_cell eco1_skip_ready OR2x2_ASAP7_75t_R
eco_pin eco1_skip_ready A [pin_net [register u_release.skip_current] QN]
eco_pin eco1_skip_ready B [eco_net eco1_busy_out]
eco_pin eco1_skip_ready Y [eco_net eco1_skip_ready_n_out]
eco_pin [[$written_pin getInst] getName] [[$written_pin getMTerm] getName] [eco_net eco1_written_ready_n_out]
eco_pin [[$error_pin getInst] getName] [[$error_pin getMTerm] getName] [eco_net eco1_skip_ready_n_out]

# PARSER EVENTS AND COUNTS
# An accepted poisoned completion sends its tag to the error queue and counts as an error. Release 1.0 already
# forms, for each lane, the term that loads keep_lines: the beat finishes, the lane holds a new completion, and
# it is accepted without an error status. It is the net on both A1 and B1 of that flop's input gate, whose C1
# is the core reset. With the lane's poisoned bit it gives the lane's poisoned event, which is added to the D
# input of event_valid, and to the two-bit count of count_error. An event and an error of one lane exclude
# each other, so the count stays within two.
proc driver_gate {inst pin} {
    set net [[[$::block findInst $inst] findITerm $pin] getNet]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    error "$inst/$pin has no driver"
}

foreach lane {0 1} {
    set gate [driver_gate [register u_cpl_parse.keep_lines\[$lane\]] D]
    set accepted [[$gate findITerm A1] getNet]
    if {![string match OA331* [[$gate getMaster] getName]] || [[$gate findITerm B1] getNet] ne $accepted} {
        error "keep_lines\[$lane\] has not the input gate of release 1.0"
    }
    eco_cell eco1_poisoned_$lane INVx1_ASAP7_75t_R
    eco_pin eco1_poisoned_$lane A [pin_net [register u_cpl_parse.b_poisoned\[$lane\]] QN]
    eco_pin eco1_poisoned_$lane Y [eco_net eco1_poisoned_${lane}_out]
    eco_cell eco1_poisoned_event_$lane AND3x1_ASAP7_75t_R
    eco_pin eco1_poisoned_event_$lane A $accepted
    eco_pin eco1_poisoned_event_$lane B [eco_net eco1_poisoned_${lane}_out]
    eco_pin eco1_poisoned_event_$lane C [[$gate findITerm C1] getNet]
    eco_pin eco1_poisoned_event_$lane Y [eco_net eco1_poisoned_event_${lane}_out]

    set event [register u_cpl_parse.event_valid\[$lane\]]
    eco_cell eco1_event_$lane OR2x2_ASAP7_75t_R
    eco_pin eco1_event_$lane A [pin_net $event D]
    eco_pin eco1_event_$lane B [eco_net eco1_poisoned_event_${lane}_out]
    eco_pin eco1_event_$lane Y [eco_net eco1_event_${lane}_out]
    eco_pin $event D [eco_net eco1_event_${lane}_out]
}

set count_low [register u_cpl_parse.count_error\[0\]]
set count_high [register u_cpl_parse.count_error\[1\]]
set low [pin_net $count_low D]
set high [pin_net $count_high D]
eco_cell eco1_count_either OR2x2_ASAP7_75t_R
eco_pin eco1_count_either A [eco_net eco1_poisoned_event_0_out]
eco_pin eco1_count_either B [eco_net eco1_poisoned_event_1_out]
eco_pin eco1_count_either Y [eco_net eco1_count_either_out]
eco_cell eco1_count_odd XOR2x2_ASAP7_75t_R
eco_pin eco1_count_odd A [eco_net eco1_poisoned_event_0_out]
eco_pin eco1_count_odd B [eco_net eco1_poisoned_event_1_out]
eco_pin eco1_count_odd Y [eco_net eco1_count_odd_out]
eco_cell eco1_count_low XOR2x2_ASAP7_75t_R
eco_pin eco1_count_low A $low
eco_pin eco1_count_low B [eco_net eco1_count_odd_out]
eco_pin eco1_count_low Y [eco_net eco1_count_low_out]
eco_pin $count_low D [eco_net eco1_count_low_out]
eco_cell eco1_count_high AO221x1_ASAP7_75t_R
eco_pin eco1_count_high A1 $low
eco_pin eco1_count_high A2 [eco_net eco1_count_either_out]
eco_pin eco1_count_high B1 [eco_net eco1_poisoned_event_0_out]
eco_pin eco1_count_high B2 [eco_net eco1_poisoned_event_1_out]
eco_pin eco1_count_high C $high
eco_pin eco1_count_high Y [eco_net eco1_count_high_out]
eco_pin $count_high D [eco_net eco1_count_high_out]

# SUPPLIES
global_connect

# PLACEMENT
# Each new cell starts at the mean of the placed cells on its nets, in rounds, since new cells feed each
# other. The detailed placer then finds free sites near there, with every cell of the release database
# locked.
set new_cells [lmap inst [$block getInsts] { expr {[dict exists $start_cells [$inst getName]] ? [continue] : $inst} }]
set unplaced $new_cells
while {[llength $unplaced]} {
    set left {}
    foreach inst $unplaced {
        set xs {}
        set ys {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
            foreach other [$net getITerms] {
                set neighbour [$other getInst]
                if {$neighbour eq $inst || ![$neighbour isPlaced]} continue
                lassign [$neighbour getLocation] x y
                lappend xs $x
                lappend ys $y
            }
        }
        if {![llength $xs]} { lappend left $inst; continue }
        $inst setLocation [expr {round([tcl::mathop::+ {*}$xs] / [llength $xs])}] \
            [expr {round([tcl::mathop::+ {*}$ys] / [llength $ys])}]
        $inst setPlacementStatus PLACED
    }
    if {[llength $left] == [llength $unplaced]} { error "[llength $left] new cells have no placed neighbour" }
    set unplaced $left
}

# The cells of the release database stay locked from here to the end, since repair, too, moves cells.
set start_status [dict create]
foreach inst [$block getInsts] {
    if {[dict exists $start_cells [$inst getName]]} {
        dict set start_status [$inst getName] [$inst getPlacementStatus]
        if {[$inst isPlaced]} { $inst setPlacementStatus LOCKED }
    }
}

proc place_new_cells {} {
    detailed_placement
    check_start_cells detailed_placement
}

place_new_cells
puts "eco1: [llength $new_cells] cells added by the patch"

# CLOCK LEAVES
# Each new flop moves from its reference register's leaf to the least loaded leaf among the ten nearest flops
# of the same tree (the same gate or clock input above the buffers), so no one leaf takes them all.
proc clock_source {net} {
    while 1 {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq "" || ![regexp {^(BUF|INV|CKINV)} [[$driver getMaster] getName]]} {
            return [expr {$driver eq "" ? [$net getName] : [$driver getName]}]
        }
        set net [[$driver findITerm A] getNet]
    }
}

set start_flops {}
foreach inst [$block getInsts] {
    if {![dict exists $start_cells [$inst getName]] || [$inst findITerm CLK] eq "NULL"} continue
    if {[[$inst getMaster] isBlock] || [string match ICG* [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm CLK] getNet]
    if {$net ne "NULL"} { lappend start_flops [list $inst $net] }
}
set sources [dict create]
foreach inst $new_cells {
    set clock [$inst findITerm CLK]
    if {$clock eq "NULL" || [$clock getNet] eq "NULL"} continue
    set source [clock_source [$clock getNet]]
    lassign [$inst getLocation] x y
    set near {}
    foreach entry $start_flops {
        lassign $entry flop net
        lassign [$flop getLocation] fx fy
        lappend near [list [expr {abs($fx - $x) + abs($fy - $y)}] $net]
    }
    set chosen ""
    set count 0
    foreach entry [lsort -integer -index 0 $near] {
        set net [lindex $entry 1]
        if {![dict exists $sources [$net getName]]} { dict set sources [$net getName] [clock_source $net] }
        if {[dict get $sources [$net getName]] ne $source} continue
        set sinks [llength [$net getITerms]]
        if {$chosen eq "" || $sinks < [llength [$chosen getITerms]]} { set chosen $net }
        if {[incr count] == 10} break
    }
    if {$chosen eq ""} { error "no leaf of $source near [$inst getName]" }
    eco_pin [$inst getName] CLK $chosen
    puts "eco1: [$inst getName] clocked from [$chosen getName], [llength [$chosen getITerms]] pins"
}

# ROUTING
# Every net with a new or changed pin loses its wires and is routed again inside the incremental session.
proc route_changes {} {
    foreach inst [$::block getInsts] {
        if {![dict exists $::start_cells [$inst getName]]} {
            foreach iterm [$inst getITerms] { touch [$iterm getNet] }
        }
    }
    set count 0
    foreach name [dict keys $::touched_nets] {
        set net [$::block findNet $name]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
        incr count
    }
    puts "eco1: $count nets to route again"
    set ::touched_nets [dict create]
    global_route -end_incremental
    detailed_route -output_drc $::env(REPORTS_DIR)/eco1_drc.rpt -verbose 1
    check_start_cells routing
}

route_changes

# PARASITICS
define_process_corner -ext_model_index 0 X

proc worst {kind} {
    with_output_to_variable text { report_worst_slack -$kind }
    if {![regexp {([-0-9.]+)\s*$} [string trim $text] -> value]} { error "no worst slack in: $text" }
    return $value
}

proc extract {} {
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $::env(RESULTS_DIR)/eco1.spef
    foreach scene {slow fast} {
        read_spef -corner $scene $::env(RESULTS_DIR)/eco1.spef
    }
    puts "eco1: setup [worst max] ps, hold [worst min] ps on extracted wires"
}

extract

# REPAIR
# On extracted wires, with the margins of sign-off. Only the new cells and nets may change: the cells of the
# release database keep their sizes and places.
proc glob_escape {name} { string map {\\ \\\\ [ \\[ ] \\] * \\* ? \\?} $name }
set kept {}
foreach inst [$block getInsts] {
    if {[dict exists $start_cells [$inst getName]]} { lappend kept [glob_escape [$inst getName]] }
}
set_dont_touch [get_cells $kept]

foreach round {1 2} {
    global_route -start_incremental
    repair_design
    check_start_cells repair_design
    repair_timing -setup_margin 20 -hold_margin 0 -verbose
    check_start_cells repair_timing
    place_new_cells
    route_changes
    extract
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement
check_start_cells filler_placement
dict for {name status} $start_status {
    set inst [$block findInst $name]
    if {$inst ne "NULL" && [$inst getPlacementStatus] ne $status} { $inst setPlacementStatus $status }
}

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_route.sdc
