yosys -import

set lib_dir [file join $::env(FLOW_HOME) platforms asap7 lib NLDM]
set out_dir [lindex $argv 0]
set seq_lib $lib_dir/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
set logic_libs [list \
    $lib_dir/asap7sc7p5t_SIMPLE_RVT_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_AO_RVT_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_OA_RVT_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz]
set macro_libs [list $lib_dir/fakeram7_256x256.lib $lib_dir/fakeram7_256x32.lib]

set abc_args {}
set stat_args [list -liberty $seq_lib]
foreach lib $logic_libs {
    lappend abc_args -liberty $lib
    lappend stat_args -liberty $lib
}

# Each module alone, with the kit cells and macros as black boxes
foreach top {crb_regs crb_sync crb_reset_sync crb_clock_gate crb_clock_mux crb_sram_256x256 crb_sram_256x32} {
    design -reset
    read_liberty -lib $seq_lib
    foreach lib [concat $logic_libs $macro_libs] {
        read_liberty -lib $lib
    }
    read_slang rtl/crb_regs.sv rtl/crb_sync.sv rtl/crb_reset_sync.sv rtl/crb_clock_gate.sv rtl/crb_clock_mux.sv \
        rtl/crb_sram_256x256.sv rtl/crb_sram_256x32.sv --top $top
    synth -top $top -flatten
    dfflibmap -liberty $seq_lib
    abc {*}$abc_args
    opt_clean

    # Everything must map to kit cells
    select -assert-none t:\$_*
    tee -o $out_dir/synth_$top.txt stat {*}$stat_args
}
