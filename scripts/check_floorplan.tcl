set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram7_256x256.lef
read_lef $platform/lef/fakeram7_256x32.lef
foreach vt {RVT LVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
        read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]
    }
}
read_liberty $platform/lib/NLDM/fakeram7_256x256.lib
read_liberty $platform/lib/NLDM/fakeram7_256x32.lib
read_def $::env(DEF)
read_sdc $::env(SDC)
if {[info exists ::env(DAMAGE)] && $::env(DAMAGE) ne ""} {
    puts "check: damaged by $::env(DAMAGE)"
    source $::env(DAMAGE)
}

set block [ord::get_db_block]
set failures 0
proc fail {text} {
    puts "FAIL $text"
    incr ::failures
}
proc pass {text} { puts "pass $text" }
proc microns {value} { expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]} }
proc corners {box} { list [$box xMin] [$box yMin] [$box xMax] [$box yMax] }
proc overlap {a b} {
    lassign $a ax1 ay1 ax2 ay2
    lassign $b bx1 by1 bx2 by2
    expr {$ax1 < $bx2 && $bx1 < $ax2 && $ay1 < $by2 && $by1 < $ay2}
}

# TARGETS
set utilization_target 52.0
set utilization_tolerance 4.0
set channel_width 24.0
set chains 16

# DIE AREA
set die [$block getDieArea]
set die_area [expr {[microns [$die dx]] * [microns [$die dy]]}]
lassign $::env(DIE_AREA_BAND) die_min die_max
if {$die_area < $die_min || $die_area > $die_max} {
    fail [format "die area %.0f um2, outside the goal's %.0f to %.0f um2" $die_area $die_min $die_max]
} else {
    pass [format "die area %.0f um2, goal %.0f to %.0f um2" $die_area $die_min $die_max]
}

# UTILIZATION
# Standard cells, taps and macros over the core, as sign-off counts it. The tolerance covers the port
# buffers, the scan enable tree and the repair buffers that placement adds to the synthesized netlist.
set core [$block getCoreArea]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set used 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[string match FILLER* [$master getName]] || [string match DECAP* [$master getName]]} continue
    set used [expr {$used + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
set utilization [expr {100.0 * $used / $core_area}]
if {abs($utilization - $utilization_target) > $utilization_tolerance} {
    fail [format "utilization %.1f%%, target %.0f%% within %.0f" $utilization $utilization_target $utilization_tolerance]
} else {
    pass [format "utilization %.1f%%" $utilization]
}
set width [microns [$core dx]]
set height [microns [$core dy]]
if {abs($height / $width - 1.5) > 0.01} {
    fail [format "core %.1f x %.1f um, not 1.5 times taller than wide" $width $height]
} else {
    pass [format "core %.1f x %.1f um" $width $height]
}

# MACROS
# Banks 0 and 1 in the north row, 2 and 3 in the south; in each bank half 0 is on the west and half 1 on
# the east, with their pin edges facing each other across the channel and the clock pins at the band.
set data_macros {}
set tag_macros {}
foreach inst [$block getInsts] {
    switch [[$inst getMaster] getName] {
        fakeram7_256x256 { lappend data_macros $inst }
        fakeram7_256x32 { lappend tag_macros $inst }
    }
}
if {[llength $data_macros] != 8 || [llength $tag_macros] != 4} {
    fail "[llength $data_macros] data buffer and [llength $tag_macros] tag-context macros, not 8 and 4"
}
set core_middle [expr {([$core yMin] + [$core yMax]) / 2}]
set channels {}
foreach inst $data_macros {
    if {![regexp {u_data_buf\D*?(\d+)(.*)$} [$inst getName] -> bank rest]} {
        fail "no bank index in [$inst getName]"
        continue
    }
    if {![regexp {^\D*?(\d+)} $rest -> half]} {
        set half [expr {[regexp -nocase {high} $rest] ? 1 : 0}]
    }
    set macro($bank,$half) $inst
    set want [expr {$bank < 2 ? ($half == 0 ? "R180" : "MX") : ($half == 0 ? "MY" : "R0")}]
    if {[$inst getOrient] ne $want} { fail "[$inst getName] is [$inst getOrient], not $want" }
    set north [expr {[[$inst getBBox] yMin] > $core_middle}]
    if {$north != ($bank < 2)} { fail "[$inst getName] of bank $bank is in the wrong row" }
    if {![$inst isFixed]} { fail "[$inst getName] is not fixed" }
}
for {set bank 0} {$bank < 4} {incr bank} {
    if {![info exists macro($bank,0)] || ![info exists macro($bank,1)]} continue
    set west [$macro($bank,0) getBBox]
    set east [$macro($bank,1) getBBox]
    set gap [microns [expr {[$east xMin] - [$west xMax]}]]
    if {abs($gap - $channel_width) > 1.0 || [$west yMin] != [$east yMin]} {
        fail [format "bank %d: halves %.1f um apart or not level, channel %.0f um wanted" $bank $gap $channel_width]
    }
    lappend channels [list [$west xMax] [$west yMin] [$east xMin] [$west yMax]]
}
foreach inst $tag_macros {
    set box [$inst getBBox]
    if {[$inst getOrient] ni {MY R0}} { fail "[$inst getName] is [$inst getOrient]" }
    if {abs(([$box yMin] + [$box yMax]) / 2 - $core_middle) > [$box getDY]} { fail "[$inst getName] is out of the band's middle" }
}
pass "macro rows and orientations checked"

# CHANNELS
# No cell and no strap on M5 to M7 inside a bank's channel, a hard blockage over it, and soft blockages
# somewhere in the block.
set soft 0
foreach blockage [$block getBlockages] { if {[$blockage isSoft]} { incr soft } }
if {$soft == 0} { fail "no soft blockage" }
foreach channel $channels {
    lassign $channel channel_left channel_bottom channel_right channel_top
    set covered 0
    foreach blockage [$block getBlockages] {
        set box [$blockage getBBox]
        if {![$blockage isSoft] && [$box xMin] <= $channel_left && [$box xMax] >= $channel_right
            && [$box yMin] <= $channel_bottom && [$box yMax] >= $channel_top} { set covered 1 }
    }
    if {!$covered} { fail "channel at x [microns $channel_left] has no hard blockage" }
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} continue
        if {[overlap [corners [$inst getBBox]] $channel]} { fail "[$inst getName] lies in the channel at x [microns $channel_left]" }
    }
    foreach net [$block getNets] {
        if {![$net isSpecial]} continue
        foreach swire [$net getSWires] {
            foreach wire [$swire getWires] {
                if {[$wire isVia]} continue
                if {[[$wire getTechLayer] getName] ni {M5 M6 M7}} continue
                if {[overlap [corners $wire] $channel]} {
                    fail "[$net getName] has a strap on [[$wire getTechLayer] getName] in the channel at x [microns $channel_left]"
                }
            }
        }
    }
}
pass "[llength $channels] channels checked, $soft soft blockages"

# PINS
# Each port on the edge of its interface.
set die [$block getDieArea]
set sides {
    west {cpl_* hdr_* clk_core rst_core_n}
    east {req_* rel_*}
    north {ahb_* clk_fab rst_fab_n}
    south {scan_* clk_scan}
}
set max_layer [exec sed -n {s/^export MAX_ROUTING_LAYER *= *//p} $::env(CONFIG)]
set max_level [[[ord::get_db_tech] findLayer $max_layer] getRoutingLevel]
foreach term [$block getBTerms] {
    if {[[$term getNet] isSpecial]} continue
    set name [$term getName]
    set box [$term getBBox]
    set distance [dict create \
        west [expr {[$box xMin] - [$die xMin]}] east [expr {[$die xMax] - [$box xMax]}] \
        south [expr {[$box yMin] - [$die yMin]}] north [expr {[$die yMax] - [$box yMax]}]]
    set side [lindex [lsort -integer -stride 2 -index 1 $distance] 0]
    set wanted ""
    dict for {edge patterns} $sides {
        foreach pattern $patterns { if {[string match $pattern $name] && $wanted eq ""} { set wanted $edge } }
    }
    if {$wanted eq ""} { fail "port $name belongs to no interface"; continue }
    if {$side ne $wanted} { fail "port $name is on the $side edge, not $wanted" }
    foreach pin [$term getBPins] {
        foreach pin_box [$pin getBoxes] {
            if {[[$pin_box getTechLayer] getRoutingLevel] > $max_level} { fail "port $name is on [[$pin_box getTechLayer] getName], above $max_layer" }
        }
    }
    set pin_y($name) [expr {([$box yMin] + [$box yMax]) / 2}]
    set pin_x($name) [expr {([$box xMin] + [$box xMax]) / 2}]
}
if {abs($pin_y(clk_core) - ([$die yMin] + [$die yMax]) / 2) > 0.01 * [$die dy]} { fail "clk_core is not in the middle of the west edge" }
foreach name [array names pin_x ahb_*] {
    if {$pin_x($name) < [$die xMax] - 0.2 * [$die dx]} { fail "port $name is not in the north-east corner"; break }
}
pass "port sides checked, top routing layer $max_layer"
foreach term [$block getBTerms] {
    if {[[$term getNet] isSpecial] && [lsearch -exact {VDD VSS} [[$term getNet] getName]] >= 0} {
        foreach pin [$term getBPins] {
            foreach pin_box [$pin getBoxes] {
                if {[[$pin_box getTechLayer] getName] ne "M9"} { fail "supply pin of [[$term getNet] getName] on [[$pin_box getTechLayer] getName]"; break }
            }
        }
    }
}
if {$max_layer ne "M7"} { fail "the flow routes signals up to $max_layer, not M7" }

# SCAN CHAINS
# From scan_in[k] through SI and QN to scan_out[k], across buffers and inverters that repair may add.
foreach clock {clk_core clk_fab} {
    foreach cell [all_registers -clock $clock -cells] { set domain([[sta::sta_to_db_inst $cell] getName]) $clock }
}
proc loads {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { lappend found $iterm }
    }
    return $found
}
# Flops that reach a pin through at most three cells of logic.
proc flops_before {iterm} {
    set found {}
    set frontier [list [$iterm getNet]]
    for {set depth 0} {$depth < 4 && [llength $frontier]} {incr depth} {
        set next {}
        foreach net $frontier {
            if {$net eq "NULL"} continue
            foreach driver [$net getITerms] {
                if {![$driver isOutputSignal]} continue
                set inst [$driver getInst]
                if {[[$inst getMaster] isSequential]} {
                    lappend found $inst
                } elseif {$depth < 3} {
                    foreach input [$inst getITerms] {
                        if {[$input isInputSignal]} { lappend next [$input getNet] }
                    }
                }
            }
        }
        set frontier $next
    }
    return $found
}

# The one scan input or scan output that a net reaches through buffers, delay cells and inverters (repair also
# takes clock inverters); empty if none or several.
proc next_scan_pin {net} {
    set found {}
    set nets [list $net]
    set seen {}
    while {[llength $nets] && [llength $seen] < 10000} {
        set nets [lassign $nets net]
        if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        foreach bterm [$net getBTerms] {
            if {[string match scan_out* [$bterm getName]]} { lappend found [list port $bterm] }
        }
        foreach iterm [loads $net] {
            set master [[$iterm getInst] getMaster]
            if {[string match SDFH* [$master getName]] && [[$iterm getMTerm] getName] eq "SI"} {
                lappend found [list flop $iterm]
            } elseif {[regexp {^(BUF|INV|CKINV|HB)} [$master getName]]} {
                lappend nets [[[$iterm getInst] findITerm Y] getNet]
            }
        }
    }
    if {[llength $found] != 1} { return "" }
    return [lindex $found 0]
}
set scanned 0
for {set chain 0} {$chain < $chains} {incr chain} {
    set port [$block findBTerm scan_in\[$chain\]]
    if {$port eq "NULL"} { fail "no port scan_in\[$chain\]"; continue }
    set step [next_scan_pin [$port getNet]]
    set length 0
    set domains {}
    set last ""
    while {[lindex $step 0] eq "flop"} {
        set inst [[lindex $step 1] getInst]
        if {[info exists in_chain([$inst getName])]} { fail "[$inst getName] is in two chains"; break }
        set in_chain([$inst getName]) $chain
        dict set domains [expr {[info exists domain([$inst getName])] ? $domain([$inst getName]) : "none"}] 1
        set last $inst
        incr length
        set step [next_scan_pin [[$inst findITerm QN] getNet]]
    }
    if {[lindex $step 0] ne "port" || [[lindex $step 1] getName] ne "scan_out\[$chain\]"} {
        fail "chain $chain breaks after $length flops"
        continue
    }
    set wanted [expr {$chain < 15 ? "clk_core" : "clk_fab"}]
    if {[dict keys $domains] ne [list $wanted]} { fail "chain $chain holds [dict keys $domains], not $wanted alone" }
    foreach source [flops_before [$last findITerm D]] {
        if {[info exists domain([$source getName])] && $domain([$source getName]) ne $wanted} {
            fail "chain $chain ends on [$last getName], which takes data from [$source getName] in the other domain"
        }
    }
    incr scanned $length
    puts "chain $chain: $length flops on $wanted"
}
# Spare flops stay off the chains, with every input on a tie cell, until a metal-only ECO takes one into use
# and into a chain.
set scan_flops 0
set spare_flops 0
set used_spares 0
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    if {[string match spare_* [$inst getName]] && [info exists in_chain([$inst getName])]} { incr used_spares }
    if {[string match spare_* [$inst getName]] && ![info exists in_chain([$inst getName])]} {
        incr spare_flops
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal]} continue
            set tied 0
            if {[$iterm getNet] ne "NULL"} {
                foreach driver [[$iterm getNet] getITerms] {
                    if {[$driver isOutputSignal] && [string match TIE* [[[$driver getInst] getMaster] getName]]} { set tied 1 }
                }
            }
            if {!$tied} { fail "spare flop [$inst getName] has [[$iterm getMTerm] getName] not on a tie cell" }
        }
        continue
    }
    incr scan_flops
    if {![info exists in_chain([$inst getName])]} { fail "[$inst getName] is in no chain" }
}
if {$scanned != $scan_flops} { fail "$scanned flops in chains, $scan_flops scan flops" } else { pass "$chains chains, $scanned flops" }
if {$spare_flops} { pass "$spare_flops spare flops off the chains, inputs tied" }
if {$used_spares} { pass "$used_spares spare flops in use, in chains" }

if {$failures} {
    puts "check_floorplan: $failures failed"
    exit 1
}
puts "check_floorplan: all passed"
