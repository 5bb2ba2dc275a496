#!/bin/bash
# Lint, read, synthesize and simulate the core at both ends of the tag window range.
set -euo pipefail

cd "$(dirname "$0")/../../.."
out=build/rtl
mkdir -p $out
export TMPDIR=/tmp

core="rtl/crb.sv rtl/crb_req_alloc.sv rtl/crb_cpl_parse.sv rtl/crb_tag_ctx.sv rtl/crb_dw_align.sv rtl/crb_data_buf.sv
      rtl/crb_data_bank.sv rtl/crb_release.sv rtl/crb_flag_bank.sv rtl/crb_out_align.sv"
wrappers="rtl/crb_regs.sv rtl/crb_sync.sv rtl/crb_reset_sync.sv rtl/crb_clock_gate.sv rtl/crb_clock_mux.sv
          rtl/crb_sram_256x256.sv rtl/crb_sram_256x32.sv"
cells="tb/cells/ICGx2_ASAP7_75t_R.sv tb/cells/AO22x2_ASAP7_75t_R.sv tb/cells/fakeram7_256x256.sv
       tb/cells/fakeram7_256x32.sv"

# LINT
for size in 1024 512; do
    verilator --lint-only -Wall --quiet --top-module crb -GTAG_WINDOW=$size $core $wrappers $cells
done

# READ AND GENERIC SYNTHESIS
# Kit cells and macros stand as black boxes, and assertions are left out of the count.
cat > $out/black_boxes.sv <<'END'
(* blackbox *) module fakeram7_256x256 (input clk, input ce_in, input we_in, input [7:0] addr_in,
  input [255:0] wd_in, output [255:0] rd_out); endmodule
(* blackbox *) module fakeram7_256x32 (input clk, input ce_in, input we_in, input [7:0] addr_in,
  input [31:0] wd_in, output [31:0] rd_out); endmodule
(* blackbox *) module ICGx2_ASAP7_75t_R (input CLK, input ENA, input SE, output GCLK); endmodule
(* blackbox *) module AO22x2_ASAP7_75t_R (input A1, input A2, input B1, input B2, output Y); endmodule
END
yosys -q -l $out/synth.log -p "read_slang $out/black_boxes.sv $(echo $core $wrappers) --top crb;
    hierarchy -top crb; check -assert; chformal -remove; synth -top crb -flatten; stat" > /dev/null
echo "generic cells: $(grep -E '^ +[0-9]+ +cells$' $out/synth.log | tail -1 | awk '{print $1}')"

# SMOKE BENCH
status=0
for size in 1024 512; do
    verilator --binary --timing --quiet -Wno-fatal -j 4 --timescale 1ps/1ps --top-module crb_smoke_tb -GTAG_WINDOW=$size \
        -Mdir $out/smoke_$size -o crb_smoke_tb $core $wrappers $cells tests/unit/core/crb_smoke_tb.sv \
        > $out/smoke_${size}_build.log 2>&1
    for seed in 1 2 3; do
        $out/smoke_$size/crb_smoke_tb +verilator+seed+$seed +verilator+rand+reset+2 > $out/smoke_${size}_$seed.txt 2>&1 || true
        if grep -q "^BENCH PASS$" $out/smoke_${size}_$seed.txt && ! grep -q "BENCH FAIL\|Assertion failed" $out/smoke_${size}_$seed.txt; then
            echo "smoke TAG_WINDOW $size seed $seed: pass, $(grep -h '^latency' $out/smoke_${size}_$seed.txt | tr '\n' ' ')"
        else
            echo "smoke TAG_WINDOW $size seed $seed: FAIL"
            grep "BENCH FAIL\|Assertion failed" $out/smoke_${size}_$seed.txt | head -5
            status=1
        fi
    done
done
exit $status
