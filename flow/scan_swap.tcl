set block [ord::get_db_block]
set db [ord::get_db]

# SCAN FLOPS
# Every DFFHQN is replaced by the SDFH of the same drive and threshold, under the same name. Both have
# only QN, so data and clock stay on their nets and each chain inverts from flop to flop. The database
# swaps only between masters with the same pins, so the scan flop is a new instance. Flops with an
# asynchronous reset (the reset synchronizers) have no scan twin and stay out of the chains.
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
foreach inst [$block getInsts] {
    if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] -> drive vt]} continue
    set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    if {$twin eq "NULL"} { error "no SDFHx${drive}_ASAP7_75t_$vt for [$inst getName]" }
    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
        lappend nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $twin $name]
    foreach {pin net} $nets {
        if {$net ne "NULL"} { [$scan_flop findITerm $pin] connect $net }
    }
    [$scan_flop findITerm SE] connect $scan_enable
    incr swapped
}
puts "scan: $swapped flops replaced by SDFH, SE on [$scan_enable getName]"
