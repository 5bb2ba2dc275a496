source [file dirname [info script]]/read_corner.tcl
set out [open $::env(OUT) w]

# Worst setup and hold slack through each port, or none where no constrained path meets it.
proc port_slacks {out} {
    foreach port [get_ports *] {
        set direction [get_property $port direction]
        set side [expr {$direction eq "input" ? "-from" : "-to"}]
        foreach check {max min} {
            set worst none
            foreach path [find_timing_paths $side $port -path_delay $check] {
                set slack [get_property $path slack]
                if {$worst eq "none" || $slack < $worst} { set worst $slack }
            }
            puts $out [join [list slack [get_full_name $port] $direction $check $worst] "\t"]
        }
    }
}

# Pins and ports on a net besides its driver; none for an output left without a net or alone on one.
proc loads {net} {
    if {$net eq ""} { return 0 }
    expr {max(0, [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] - 1)}
}

switch $::env(SESSION) {
    flat {
        read_verilog $::env(NETLIST)
        link_design $::env(DESIGN_TOP)
        read_spef $::env(SPEF)
        puts "read_views: sdc begin"
        read_sdc $::env(SDC)
        puts "read_views: sdc end"
        # The timing settings that the models were written with.
        if {[info exists ::env(VIEWS_TIMING_HOOK)] && $::env(VIEWS_TIMING_HOOK) ne ""} {
            source $::env(VIEWS_TIMING_HOOK)
        }

        # CHECKS
        # The reports go into the log between markers, and the loads behind each listed pin into the table, so
        # that a dangling net can be told from a missing one.
        with_output_to_variable setup { check_setup -verbose }
        puts "read_views: check_setup begin\n$setup\nread_views: check_setup end"
        with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
        puts "read_views: annotation begin\n$annotation\nread_views: annotation end"
        foreach port [get_ports *] {
            set net [get_nets -quiet -of_objects $port]
            set loads [expr {$net eq "" ? 0 : [loads $net]}]
            puts $out [join [list port [get_full_name $port] [get_property $port direction] $loads] "\t"]
        }
        # An input port that nothing reads has no wire in the extraction, and is listed by its name alone.
        foreach line [split $annotation \n] {
            if {![regexp {^\s+(\S+)$} $line -> name]} continue
            set pin [expr {[string match */* $name] ? [get_pins $name] : [get_ports $name]}]
            puts $out [join [list unannotated $name [loads [get_nets -quiet -of_objects $pin]]] "\t"]
        }

        # CLOCKS
        # Rising arrivals, late and early, at every register and macro clock pin of each clock, and at the
        # pins that the port delays count from.
        foreach clock [all_clocks] {
            set count 0
            set early {}
            set late {}
            set middle 0.0
            foreach pin [all_registers -clock $clock -clock_pins -edge_triggered] {
                set max [get_property $pin arrival_max_rise]
                set min [get_property $pin arrival_min_rise]
                lappend late $max
                lappend early $min
                set middle [expr {$middle + ($max + $min) / 2}]
                incr count
            }
            if {!$count} continue
            puts $out [join [list sinks [get_name $clock] $count [tcl::mathfunc::min {*}$early] \
                [tcl::mathfunc::max {*}$late] [expr {$middle / $count}]] "\t"]
        }
        foreach name [split [string trim $::env(REFERENCE_PINS)] \n] {
            if {$name eq ""} continue
            set pin [get_pins $name]
            puts $out [join [list reference $name [get_property $pin arrival_max_rise] \
                [get_property $pin arrival_min_rise]] "\t"]
        }
        # Port paths that start or end at an SRAM, whose timing view is typical only.
        set srams [get_cells -filter "ref_name =~ fakeram*" *]
        set through_srams [expr {[llength [find_timing_paths -from [all_inputs] -to $srams -path_delay min_max \
            -group_path_count 1000]] + [llength [find_timing_paths -from $srams -to [all_outputs] \
            -path_delay min_max -group_path_count 1000]]}]
        puts $out [join [list srams [llength $srams] $through_srams] "\t"]
        puts $out [join [list worst max [expr {[sta::worst_slack_cmd max] * 1e12}]] "\t"]
        puts $out [join [list worst min [expr {[sta::worst_slack_cmd min] * 1e12}]] "\t"]
    }
    model {
        read_liberty $::env(MODEL)
        read_verilog $::env(WRAPPER)
        link_design $::env(DESIGN_TOP)_top
        puts "read_views: sdc begin"
        read_sdc $::env(SDC)
        puts "read_views: sdc end"

        # The model's own clock latency, with the top's port driver in front of it.
        foreach clock [all_clocks] {
            with_output_to_variable latency { report_clock_latency -include_internal_latency -clock $clock }
            puts "read_views: latency [get_name $clock] begin\n$latency\nread_views: latency end"
        }
    }
}

port_slacks $out
close $out
puts "read_views: $::env(SESSION) session done"
