#!/bin/bash
# Lint, read, simulate and synthesize the register block and the wrappers.
set -euo pipefail

cd "$(dirname "$0")/../../.."
out=build/regs
mkdir -p $out
export TMPDIR=/tmp

rtl="rtl/crb_sync.sv rtl/crb_reset_sync.sv rtl/crb_clock_gate.sv rtl/crb_clock_mux.sv rtl/crb_sram_256x256.sv
     rtl/crb_sram_256x32.sv rtl/crb_regs.sv"
cells="tb/cells/ICGx2_ASAP7_75t_R.sv tb/cells/AO22x2_ASAP7_75t_R.sv tb/cells/fakeram7_256x256.sv
       tb/cells/fakeram7_256x32.sv"

# LINT
for top in crb_sync crb_reset_sync crb_clock_gate crb_clock_mux crb_sram_256x256 crb_sram_256x32 crb_regs; do
    verilator --lint-only -Wall --top-module $top $rtl $cells
done

# BENCHES
verilator --binary --timing -Wno-fatal -j 4 --timescale 1ps/1ps --top-module wrappers_tb -Mdir $out/wrappers \
    -o wrappers_tb $rtl $cells tests/unit/regs/wrappers_tb.sv > $out/wrappers_build.log 2>&1
$out/wrappers/wrappers_tb

for size in "1024 4" "512 5"; do
    set -- $size
    verilator --binary --timing -Wno-fatal -j 4 --timescale 1ps/1ps --top-module regs_tb -GTAG_WINDOW=$1 \
        -GBASE_BITS=$2 -Mdir $out/regs_$1 -o regs_tb $rtl tests/unit/regs/regs_tb.sv > $out/regs_$1_build.log 2>&1
    for seed in 1 2 3; do
        $out/regs_$1/regs_tb +verilator+rand+reset+2 +verilator+seed+$seed
    done
done

# READ AND SYNTHESIS SMOKE
yosys -q -l $out/synth.log -c tests/unit/regs/synth.tcl -- $out > /dev/null
grep -H "cells$" $out/synth_*.txt
