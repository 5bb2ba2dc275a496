source $::env(SCRIPTS_DIR)/load.tcl
load_design start.odb start.sdc
set_propagated_clock [all_clocks]
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# START
# Master, place and orientation of every cell, so that the end can show that only wiring changed.
set start_cells [dict create]
foreach inst [$block getInsts] {
    dict set start_cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

proc check_start_cells {step} {
    set changed {}
    foreach inst [$::block getInsts] {
        set name [$inst getName]
        if {![dict exists $::start_cells $name]} { error "$step added the cell $name" }
        if {[dict get $::start_cells $name] ne [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]} {
            lappend changed $name
        }
    }
    if {[llength $changed]} { error "$step moved or resized [llength $changed] cells: [lrange $changed 0 4]" }
    if {[llength [$::block getInsts]] != [dict size $::start_cells]} { error "$step removed cells" }
}

# QUERIES
proc center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc microns {value} { format %.1f [expr {double($value) / $::dbu}] }

proc distance {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

proc driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return ""
}

proc input_loads {net} {
    lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }
}

proc register {name} {
    set name [string map {[ \\[ ] \\]} $name]
    foreach inst [$::block getInsts] {
        if {[string first "$name\$" [$inst getName]] == 0} { return $inst }
    }
    error "no register $name"
}

proc pin_net {inst pin} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} { error "[$inst getName]/$pin is not connected" }
    return $net
}

# An input port's logic hangs on the single load of its port buffer.
proc port_logic {port} {
    set loads [input_loads [[$::block findBTerm $port] getNet]]
    set buffer [[lindex $loads 0] getInst]
    if {[llength $loads] != 1 || ![string match BUF* [[$buffer getMaster] getName]]} { error "$port has no single port buffer" }
    set output [pin_net $buffer Y]
    set logic [input_loads $output]
    if {[llength $logic] != 1} { error "$port drives [llength $logic] pins after its buffer" }
    return [lindex $logic 0]
}

# EXISTING LOGIC
# The transfer taken in the address phase is one AND3 of hsel, htrans[1] and hready.
set access_gate [[port_logic ahb_hsel] getInst]
foreach port {ahb_htrans[1] ahb_hready} {
    if {[[port_logic $port] getInst] ne $access_gate} { error "$port does not share the gate of ahb_hsel" }
}
if {![string match AND3* [[$access_gate getMaster] getName]]} { error "the transfer gate is not an AND3" }
set access [pin_net $access_gate Y]

# The unmapped decode is an OR5 of haddr[8:5] and an OR3 of haddr[11:9].
set decode_gate [[port_logic ahb_haddr\[5\]] getInst]
set upper_gate [[port_logic ahb_haddr\[9\]] getInst]
foreach bit {6 7 8} {
    if {[[port_logic ahb_haddr\[$bit\]] getInst] ne $decode_gate} { error "ahb_haddr\[$bit\] is not on the decode gate" }
}
foreach bit {10 11} {
    if {[[port_logic ahb_haddr\[$bit\]] getInst] ne $upper_gate} { error "ahb_haddr\[$bit\] is not on the upper decode gate" }
}
if {![string match OR5* [[$decode_gate getMaster] getName]] || ![string match OR3* [[$upper_gate getMaster] getName]] ||
    [pin_net $decode_gate A] ne [pin_net $upper_gate Y]} {
    error "the unmapped decode is not an OR5 after an OR3"
}
set unmapped [pin_net $decode_gate Y]

# The read data gate is an OR2 of the fabric reset, high while it is asserted, and read_q's QN. The reset
# term comes from the last stage of the fabric reset synchronizer.
set read_flop [register u_regs.read_q]
set reading_n ""
foreach iterm [input_loads [pin_net $read_flop QN]] {
    if {[string match OR2* [[[$iterm getInst] getMaster] getName]]} {
        set read_gate [$iterm getInst]
        set reading_n [pin_net $read_gate Y]
        set other [expr {[[$iterm getMTerm] getName] eq "A" ? "B" : "A"}]
        set reset [pin_net $read_gate $other]
    }
}
if {$reading_n eq ""} { error "no OR2 on read_q" }
set reset_gate [[driver $reset] getInst]
set reset_stage [pin_net [register u_fab_reset_sync.stages_q\[1\]] QN]
if {![string match AND2* [[$reset_gate getMaster] getName]] ||
    $reset_stage ni [list [pin_net $reset_gate A] [pin_net $reset_gate B]]} {
    error "the reset term of the read data gate does not come from the fabric reset synchronizer"
}

set index_n {}
foreach bit {0 1 2} {
    lappend index_n [pin_net [register u_regs.read_index_q\[$bit\]] QN]
}

# The ID bits. Bit 1 of the read data leaves an AOI21 through buffers, bit 0 an inverter.
proc source_through_buffers {port} {
    set net [[$::block findBTerm $port] getNet]
    while 1 {
        set inst [[driver $net] getInst]
        if {![string match BUF* [[$inst getMaster] getName]]} { return [list $inst $net] }
        set load [$inst findITerm A]
        set net [$load getNet]
    }
}
lassign [source_through_buffers ahb_hrdata\[1\]] bit1_gate bit1
if {![string match AOI21* [[$bit1_gate getMaster] getName]] || [llength [input_loads $bit1]] != 1} {
    error "ahb_hrdata\[1\] does not leave an AOI21 with one load"
}
set bit1_load [lindex [input_loads $bit1] 0]
lassign [source_through_buffers ahb_hrdata\[0\]] bit0_gate bit0
if {![string match INV* [[$bit0_gate getMaster] getName]]} { error "ahb_hrdata\[0\] does not leave an inverter" }
set bit0_load [$bit0_gate findITerm A]
set bit0_n [$bit0_load getNet]

puts "metal1: transfer [$access getName], unmapped [$unmapped getName], reset [$reset getName], not reading [$reading_n getName]"
puts "metal1: ID bit 1 after [$bit1_gate getName], bit 0 before [$bit0_gate getName]"

# SPARES
# Free spares by master, with their group's tie net.
set free [dict create]
foreach inst [$block getInsts] {
    if {![regexp {^spare_(\d+)_(\d+)$} [$inst getName] -> group cell]} continue
    dict lappend free [[$inst getMaster] getName] $inst
}
set used {}
set touched [dict create]

proc touch {net} {
    if {$net ne "NULL"} { dict set ::touched [$net getName] $net }
}

proc new_net {name} {
    if {[$::block findNet $name] ne "NULL"} { error "net $name exists" }
    odb::dbNet_create $::block $name
}

proc connect {iterm net} {
    touch [$iterm getNet]
    if {[$iterm getNet] ne "NULL"} { $iterm disconnect }
    $iterm connect $net
    touch $net
}

# A gate is bound to the free spare of its master nearest to a point, and its pins are moved off the tie net.
proc bind {master point pins} {
    set best ""
    foreach inst [dict get $::free $master] {
        set far [distance [center $inst] $point]
        if {$best eq "" || $far < $best_far} {
            set best $inst
            set best_far $far
        }
    }
    if {$best eq ""} { error "no free spare $master" }
    dict set ::free $master [lsearch -all -inline -not -exact [dict get $::free $master] $best]
    $best setDoNotTouch 0
    foreach {pin net} $pins {
        connect [$best findITerm $pin] $net
    }
    lappend ::used $best
    puts [format "metal1: %-22s %-22s at (%s, %s), %s um from its point" [[lindex $pins end] getName] [$best getName] \
        {*}[lmap value [center $best] { microns $value }] [microns $best_far]]
    return $best
}

# The mean of the cells on some nets, the gate's own pins aside.
proc point_of {nets} {
    set xs {}
    set ys {}
    foreach net $nets {
        foreach iterm [$net getITerms] {
            lassign [center [$iterm getInst]] x y
            lappend xs $x
            lappend ys $y
        }
        foreach bterm [$net getBTerms] {
            set box [$bterm getBBox]
            lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
            lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
        }
    }
    if {![llength $xs]} { error "no placed pin on [lmap net $nets { $net getName }]" }
    list [expr {round([tcl::mathop::+ {*}$xs] / [llength $xs])}] [expr {round([tcl::mathop::+ {*}$ys] / [llength $ys])}]
}

set inv INVx2_ASAP7_75t_R
set nand NAND2x1_ASAP7_75t_R
set nor NOR2x1_ASAP7_75t_R
set aoi21 AOI21x1_ASAP7_75t_R
set ao22 AO22x1_ASAP7_75t_R
set buf BUFx2_ASAP7_75t_R
set flop SDFHx1_ASAP7_75t_R

# The tie nets are kept from repair, and a used gate's pins leave them.
set tie_nets {}
foreach inst [$block getInsts] {
    if {[string match spare_*_tie [$inst getName]]} { lappend tie_nets [[$inst findITerm L] getNet] }
}
foreach net $tie_nets { $net setDoNotTouch 0 }

# CLOCK LEAVES
# The clk_fab leaves are those whose tree starts at the same gate as read_q's, past the buffers. A spare
# flop's clock pin delays its leaf's other flops, so the leaves of the worst hold endpoints of either mode
# (those under METAL1_HOLD_MARGIN ps at FF) are left alone.
proc clock_source {net} {
    while 1 {
        set iterm [driver $net]
        if {$iterm eq ""} { return [$net getName] }
        set inst [$iterm getInst]
        if {![regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName]]} { return [$inst getName] }
        set net [pin_net $inst A]
    }
}
set read_flop_clock [pin_net $read_flop CLK]
set fabric_source [clock_source $read_flop_clock]

set avoided [dict create]
foreach file [split $::env(METAL1_HOLD_FILES)] {
    set input [open $file]
    foreach line [split [string trim [read $input]] \n] {
        lassign $line pin slack
        if {$slack >= $::env(METAL1_HOLD_MARGIN)} continue
        set inst [$block findInst [string range $pin 0 [expr {[string last / $pin] - 1}]]]
        if {$inst eq "NULL" || [$inst findITerm CLK] eq "NULL"} continue
        dict set avoided [[pin_net $inst CLK] getName] $pin
    }
    close $input
}
set leaves [dict create]
set sources [dict create]
foreach inst [$block getInsts] {
    if {[$inst findITerm CLK] eq "NULL" || [[$inst findITerm CLK] getNet] eq "NULL"} continue
    set net [pin_net $inst CLK]
    if {![string match clknet_leaf_* [$net getName]] || [dict exists $avoided [$net getName]]} continue
    if {![dict exists $sources [$net getName]]} { dict set sources [$net getName] [clock_source $net] }
    if {[dict get $sources [$net getName]] eq $fabric_source} { dict set leaves [$net getName] $net }
}
if {![dict size $leaves]} { error "no clk_fab leaf is free of the worst hold endpoints" }
puts "metal1: [dict size $leaves] clk_fab leaves after $fabric_source, [dict size $avoided] leaves of hold endpoints avoided"

proc nearest_leaf {point} {
    set best ""
    foreach net [dict values $::leaves] {
        set far [distance [center [[driver $net] getInst]] $point]
        if {$best eq "" || $far < $best_far} {
            set best $net
            set best_far $far
        }
    }
    list $best $best_far
}

# FLOPS
# Each spare flop is chosen by its distance to the fabric registers' clock pins plus twice that to the nearest
# free clk_fab leaf, since its clock wire loads the leaf.
set fabric [point_of [list $read_flop_clock]]

proc bind_flop {pins} {
    set best ""
    foreach inst [dict get $::free $::flop] {
        set far [expr {2 * [lindex [nearest_leaf [center $inst]] 1] + [distance [center $inst] $::fabric]}]
        if {$best eq "" || $far < $best_far} {
            set best $inst
            set best_far $far
        }
    }
    if {$best eq ""} { error "no free spare flop" }
    set inst [bind $::flop [center $best] $pins]
    lassign [nearest_leaf [center $inst]] leaf far
    connect [$inst findITerm CLK] $leaf
    puts "metal1: [$inst getName] clocked from [$leaf getName], [llength [$leaf getITerms]] pins, its driver [microns $far] um away"
    return $inst
}

set first_d [new_net metal1_error_first_d]
set first_n [new_net metal1_error_first_n]
set second_d [new_net metal1_error_second_d]
set second_n [new_net metal1_error_second_n]
set first_flop [bind_flop [list QN $first_n]]
set second_flop [bind_flop [list D $second_d QN $second_n]]

# FIRST ERROR CYCLE
# A transfer taken at an unmapped address, with the reset. Both gates sit where the decode's wires already
# run, which leaves the spare NOR2 beside the read data gates to the ID select. The long wire down to the
# flop and the spare buffers on its D net give the shift mode's hold from the north inputs.
set decode_n [new_net metal1_error_decode_n]
set decode_gate [bind $nand [point_of [list $access $unmapped]] [list A $access B $unmapped Y $decode_n]]
set decode [new_net metal1_error_decode]
bind $nor [center $decode_gate] [list A $decode_n B $reset Y $decode]
set hold_buffers [expr {$::env(METAL1_HOLD_BUFFERS)}]
for {set index 1} {$index <= $hold_buffers} {incr index} {
    set held [expr {$index == $hold_buffers ? $first_d : [new_net metal1_error_first_d$index]}]
    bind $buf [center $first_flop] [list A $decode Y $held]
    set decode $held
}
connect [$first_flop findITerm D] $first_d

# SECOND ERROR CYCLE AND OUTPUTS
bind $nor [point_of [list $first_n $reset]] [list A $first_n B $reset Y $second_d]
set ready [new_net metal1_ready]
bind $inv [point_of [list $second_d]] [list A $second_d Y $ready]
set response [new_net metal1_response]
bind $aoi21 [point_of [list $first_n $second_n $reset]] [list A1 $first_n A2 $second_n B $reset Y $response]

# Each output takes a port buffer from the group nearest its pin. The tie-high cell of ahb_hreadyout then
# ties the ID gates below, and the tie-low cell of ahb_hresp is left unloaded.
foreach {port net} [list ahb_hreadyout $ready ahb_hresp $response] {
    set port_net [[$block findBTerm $port] getNet]
    set tie [driver $port_net]
    if {$tie eq "" || ![string match TIE* [[[$tie getInst] getMaster] getName]]} { error "$port is not tied" }
    [$tie getInst] setDoNotTouch 0
    touch $port_net
    $tie disconnect
    if {[string match TIEHI* [[[$tie getInst] getMaster] getName]]} {
        set high [new_net metal1_high]
        $tie connect $high
        touch $high
    }
    bind $buf [point_of [list $port_net]] [list A $net Y $port_net]
}
if {![info exists high]} { error "ahb_hreadyout was not tied high" }

# ID
# Reading ID at index 0 now sets bit 1 and clears bit 0. Each bit's AO22 passes the old value on B1,
# with B2 tied high.
set index_low_n [new_net metal1_id_index_n]
bind $nand [point_of [lrange $index_n 0 1]] [list A [lindex $index_n 0] B [lindex $index_n 1] Y $index_low_n]
set id_select [new_net metal1_id_select]
bind $nor [point_of [list $index_low_n $reading_n]] [list A $index_low_n B $reading_n Y $id_select]
set new_bit1 [new_net metal1_id_bit1]
bind $ao22 [point_of [list $bit1 $id_select]] [list A1 $id_select A2 [lindex $index_n 2] B1 $bit1 B2 $high Y $new_bit1]
connect $bit1_load $new_bit1
set new_bit0_n [new_net metal1_id_bit0_n]
bind $ao22 [point_of [list $bit0_n $id_select]] [list A1 $id_select A2 [lindex $index_n 2] B1 $bit0_n B2 $high Y $new_bit0_n]
connect $bit0_load $new_bit0_n

# SCAN
# Both flops join the clk_fab chain between the two neighbours nearest them. The first takes the scan data
# that reached the second neighbour, through its hold buffers, and the second neighbour takes the second flop.
proc scan_load {net} {
    foreach iterm [input_loads $net] {
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} { return $iterm }
        if {[regexp {^(BUF|INV|HB)} $master]} {
            set found [scan_load [pin_net $inst Y]]
            if {$found ne ""} { return $found }
        }
    }
    return ""
}
set chain {}
set step [scan_load [[$block findBTerm scan_in\[15\]] getNet]]
while {$step ne ""} {
    lappend chain $step
    set step [scan_load [pin_net [$step getInst] QN]]
}
if {[llength $chain] < 2} { error "chain 15 has [llength $chain] flops" }
set best ""
for {set index 1} {$index < [llength $chain]} {incr index} {
    set before [[lindex $chain [expr {$index - 1}]] getInst]
    set after [[lindex $chain $index] getInst]
    set far [expr {[distance [center $before] [center $first_flop]] + [distance [center $second_flop] [center $after]]}]
    if {$best eq "" || $far < $best_far} {
        set best $index
        set best_far $far
    }
}
set before [[lindex $chain [expr {$best - 1}]] getInst]
set after_pin [lindex $chain $best]
set scan_data [$after_pin getNet]
set scan_enable [pin_net [$after_pin getInst] SE]
connect [$first_flop findITerm SI] $scan_data
connect [$second_flop findITerm SI] $first_n
connect $after_pin $second_n
foreach spare [list $first_flop $second_flop] {
    connect [$spare findITerm SE] $scan_enable
}
puts "metal1: chain 15 of [llength $chain] flops takes both flops after [$before getName],\
    ahead of [[$after_pin getInst] getName]"

foreach inst $used {
    if {![[$inst getMaster] isSequential]} { $inst setDoNotTouch 1 }
}
foreach net $tie_nets { $net setDoNotTouch 1 }
# A bad-input case for the check below edits the database here.
if {[info exists ::env(METAL1_DAMAGE)] && $::env(METAL1_DAMAGE) ne ""} {
    puts "metal1: damaged by $::env(METAL1_DAMAGE)"
    source $::env(METAL1_DAMAGE)
}
check_start_cells edit
puts "metal1: [llength $used] spare cells used"
set output [open $::env(RESULTS_DIR)/metal1_spares.txt w]
puts $output [join [lsort [lmap inst $used { $inst getName }]] \n]
close $output

# ROUTING
# Only the nets whose pins changed lose their wires and are routed again.
global_route -start_incremental
set count 0
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    incr count
}
puts "metal1: $count nets to route again: [lsort [dict keys $touched]]"
set output [open $::env(RESULTS_DIR)/metal1_nets.txt w]
puts $output [join [lsort [dict keys $touched]] \n]
close $output
if {[info exists ::env(METAL1_ROUTING_HOOK)] && $::env(METAL1_ROUTING_HOOK) ne ""} {
    set port_nets [list [[$block findBTerm ahb_hreadyout] getNet] [[$block findBTerm ahb_hresp] getNet]]
    source $::env(METAL1_ROUTING_HOOK)
}
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/metal1_drc.rpt -verbose 1
check_start_cells routing

# PARASITICS
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/metal1.spef
foreach scene {slow fast} {
    read_spef -corner $scene $::env(RESULTS_DIR)/metal1.spef
}
foreach kind {max min} {
    with_output_to_variable text { report_worst_slack -$kind }
    puts "metal1: worst $kind slack [string trim $text]"
}
foreach pin [list [$first_flop getName]/D [$second_flop getName]/D] {
    report_checks -path_delay min -to $pin -format end
    report_checks -path_delay max -to $pin -format end
}
report_checks -path_delay max -to [get_ports {ahb_hreadyout ahb_hresp}] -format end

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_route.sdc
