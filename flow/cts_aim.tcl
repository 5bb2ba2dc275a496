# LIBRARIES
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
define_corners slow fast
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
foreach {corner code} {slow SS fast FF} {
    foreach vt {RVT LVT SLVT} {
        foreach file [list AO_${vt}_${code}_nldm_211120.lib.gz INVBUF_${vt}_${code}_nldm_220122.lib.gz \
            OA_${vt}_${code}_nldm_211120.lib.gz SIMPLE_${vt}_${code}_nldm_211120.lib.gz \
            SEQ_${vt}_${code}_nldm_220123.lib] {
            read_liberty -corner $corner $lib_dir/asap7sc7p5t_$file
        }
    }
    read_liberty -corner $corner $lib_dir/fakeram7_256x256.lib
    read_liberty -corner $corner $lib_dir/fakeram7_256x32.lib
}

# PLACED LEVEL
read_db $::env(RESULTS_DIR)/3_place.odb
read_sdc $::env(RESULTS_DIR)/3_place.sdc
source $::env(PROJECT_ROOT)/flow/setrc.tcl
source $::env(PROJECT_ROOT)/flow/cts.tcl
repair_clock_inverters

# THRESHOLD SWAP
# CTS_AIM_SWAP holds items "FROM TO EVERY CLASS" joined by ";". Every EVERYth cell of threshold FROM in CLASS
# (all, flops, or logic without taps, fill and decap) takes the same cell at threshold TO.
proc count_thresholds {} {
    array set count {R 0 L 0 SL 0}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[regexp {_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] -> vt]} { incr count($vt) }
    }
    return "R $count(R) L $count(L) SL $count(SL)"
}
puts "cts_aim: cells by threshold before the swap: [count_thresholds]"
if {[info exists ::env(CTS_AIM_SWAP)] && [string trim $::env(CTS_AIM_SWAP)] ne ""} {
    set db [ord::get_db]
    foreach spec [split $::env(CTS_AIM_SWAP) ";"] {
        if {[string trim $spec] eq ""} continue
        lassign $spec from to every class
        if {$from ni {R L SL} || $to ni {R L SL} || $class ni {all flops logic} ||
            ![string is integer -strict $every] || $every < 1} {
            error "CTS_AIM_SWAP: \"$spec\" is not FROM TO EVERY all|flops|logic"
        }
        set seen 0
        set swapped 0
        set kept 0
        foreach inst [[ord::get_db_block] getInsts] {
            set name [[$inst getMaster] getName]
            if {![regexp "^(.*)_ASAP7_75t_${from}\$" $name -> base]} continue
            set flop [regexp {^(SDF|DFF|ASYNC)} $name]
            if {$class eq "flops" && !$flop} continue
            if {$class eq "logic" && ($flop || [regexp {^(TAP|FILL|DECAP)} $name])} continue
            if {[incr seen] % $every != 0} continue
            set master [$db findMaster ${base}_ASAP7_75t_${to}]
            if {$master eq "NULL" || [$inst isDoNotTouch]} { incr kept; continue }
            $inst swapMaster $master
            incr swapped
        }
        puts "cts_aim: swap $from to $to, every $every of class $class: $swapped cells swapped, $kept kept"
    }
    puts "cts_aim: cells by threshold after the swaps: [count_thresholds]"
}

# TREE
# Built in memory only, so the level's database stays as the flow left it. CTS_AIM_SLEW is a limit in ps.
if {[info exists ::env(CTS_AIM_SLEW)] && $::env(CTS_AIM_SLEW) ne ""} {
    set_max_transition -clock_path $::env(CTS_AIM_SLEW) [all_clocks]
}
set_dont_use $::env(DONT_USE_CELLS)
set args [expr {[info exists ::env(CTS_AIM_ARGS)] ? $::env(CTS_AIM_ARGS) : ""}]
clock_tree_synthesis -buf_list $::env(CTS_BUF_LIST) {*}$args
puts "cts_aim: done"
