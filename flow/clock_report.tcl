source $::env(PROJECT_ROOT)/flow/clock_util.tcl

# REGISTERS
# Insertion and skew of the mid arrivals, as sign-off takes them, and the late insertion with the 5% derate.
foreach clock {clk_core clk_fab} {
    set pins [clock_register_pins $clock]
    foreach scene {slow fast} {
        lassign [clock_spread $pins $scene $clock] mean earliest latest
        set mean_arrival($clock,$scene) $mean
        set late 0.0
        foreach pin $pins {
            with_output_to_variable text { report_arrival -scene $scene -digits 3 $pin }
            if {[regexp "\\($clock \\^\\) r \[-0-9.\]+:(\[-0-9.\]+)" $text -> arrival]} { set late [expr {max($late, $arrival)}] }
        }
        puts [format "clock: %s %s %d registers, insertion mean %.1f ps, late %.1f ps, skew %.1f ps (%.1f to %.1f)" \
            $scene $clock [llength $pins] $mean $late [expr {$latest - $earliest}] $earliest $latest]
    }
}

# SRAM OFFSETS
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set pin [get_pins [$inst getName]/clk]
    puts [format "clock: sram %s offset slow %+.1f ps, fast %+.1f ps" [$inst getName] \
        [expr {[clock_arrival $pin slow] - $mean_arrival(clk_core,slow)}] \
        [expr {[clock_arrival $pin fast] - $mean_arrival(clk_core,fast)}]]
}

foreach scene {slow fast} {
    report_clock_skew -setup -scenes $scene -digits 1
    report_clock_skew -hold -scenes $scene -digits 1
}
