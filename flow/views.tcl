# Hand-off views of the finished block. Each corner's timing and each mode's constraints come from a session of
# their own, since a session with two corners loaded gives the fast model the slow clock-to-output.

# Taps, fill and decap have no Liberty view, and write_verilog finds the cells to leave out only by their
# Liberty cell, so they are named by master.
proc physical_only_masters {} {
    set masters {}
    foreach library [[ord::get_db] getLibs] {
        foreach master [$library getMasters] {
            if {[get_lib_cells -quiet */[$master getName]] eq ""} { lappend masters [$master getName] }
        }
    }
    return $masters
}

# The abstract blocks every occupied layer over the whole die, M8 and M9 among them. The top level routes
# over the block on M8 and M9 between the supply straps, so M8 is blocked by its straps alone and M9 only
# by the supply pins, which are the M9 straps.
proc open_supply_layers {bloated abstract} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set straps {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ni {POWER GROUND}} continue
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia] || [[$box getTechLayer] getName] ne "M8"} continue
                lappend straps [format "     RECT  %s %s %s %s ;" {*}[lmap edge [list [$box xMin] [$box yMin] \
                    [$box xMax] [$box yMax]] { expr {double($edge) / $dbu} }]]
            }
        }
    }
    if {![llength $straps]} { error "no M8 supply strap found" }

    set input [open $bloated]
    set text [read $input]
    close $input
    set full {\n    LAYER (M8|M9) ;\n     RECT  [^\n]* ;}
    if {[regsub -all $full $text "" text] != 2} { error "$bloated does not block M8 and M9 over the die" }
    set end [string last "\n  END\nEND [[ord::get_db_block] getName]" $text]
    if {$end < 0} { error "$bloated has no OBS at the end of the macro" }
    set text [string replace $text $end $end "\n    LAYER M8 ;\n[join $straps \n]\n"]
    set output [open $abstract w]
    puts -nonewline $output $text
    close $output
}

set view $::env(VIEW)
set views $::env(VIEWS_DIR)
set top $::env(DESIGN_NAME)
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
set libraries [expr {$view in {fast shift_fast} ? $::env(FAST_LIB_FILES) : $::env(SLOW_LIB_FILES)}]
foreach library $libraries {
    read_liberty $library
}
read_db $::env(RESULTS_DIR)/6_final.odb

# PARASITICS
# The finish extracted the block as sign-off does. The kit has one set of extraction rules, so both corners'
# files hold the same wires.
read_spef $::env(RESULTS_DIR)/6_final.spef
if {$view in {slow fast}} {
    file copy -force $::env(RESULTS_DIR)/6_final.spef $views/${top}_$view.spef
}
set ::clock_tree_built 1

# Timing settings of the layout tool, from tools/views.mk.
if {[info exists ::env(VIEWS_TIMING_HOOK)] && $::env(VIEWS_TIMING_HOOK) ne ""} {
    source $::env(VIEWS_TIMING_HOOK)
}

switch $view {
    slow - fast {
        # TIMING MODEL
        # The functional constraints without their driving cells, which write_timing_model would count into
        # every arc.
        read_sdc $views/${top}_model.sdc
        set_propagated_clock [all_clocks]
        set_clock_latency -source 0 [all_clocks]
        write_timing_model -library_name ${top}_$view $views/${top}_$view.lib

        if {$view eq "slow"} {
            write_abstract_lef -bloat_occupied_layers $views/${top}_bloated.lef
            write_verilog -remove_cells [physical_only_masters] $views/$top.v
            open_supply_layers $views/${top}_bloated.lef $views/$top.lef
            file delete $views/${top}_bloated.lef
        }
    }
    shift_slow - shift_fast {
        # SHIFT-MODE TIMING MODEL
        # The shift constraints without their driving cells, for a top level that times the scan ports in shift.
        read_sdc $views/${top}_shift_model.sdc
        set_propagated_clock [all_clocks]
        set_clock_latency -source 0 [all_clocks]
        write_timing_model -library_name ${top}_$view $views/${top}_$view.lib
    }
    func - shift {
        # CONSTRAINTS BY MODE
        # Port delays are written against the registers' mean arrival on this tree.
        read_sdc $::env(PROJECT_ROOT)/constraints/crb_$view.sdc
        set_propagated_clock [all_clocks]
        write_sdc $views/${top}_$view.sdc
    }
    default {
        error "unknown view $view"
    }
}
puts "views: $view written"
