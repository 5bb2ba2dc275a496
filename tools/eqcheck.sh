#!/bin/bash
set -euo pipefail
work=$(realpath -m "$1")
netlist=$2
stages=$3
tag_window=$4
shift 4
top=${DESIGN_TOP:-crb}
# eqcheck refuses paths through links and inputs in its own folder, so it runs in the real work folder
# with its inputs one folder below.
rm -rf "$work"
mkdir -p "$work/in"
cp "$netlist" "$work/in/net.v"
cp -r "$stages" "$work/in/stages"

# The scan outputs carry only the chains, which the reference lacks; scan_en is held at 0 below.
# TAG_WINDOW 'rtl' keeps the RTL's own value.
parameters=()
if [ "$tag_window" != rtl ]; then parameters=(-G "TAG_WINDOW=$tag_window"); fi
gatesyn ref --top "$top" "${parameters[@]}" --remove-port scan_out --findings "$work/in/findings.txt" \
    $(printf -- '--lib %s ' $SYNTH_LIBS) -o "$work/in/ref.v" "$@" > "$work/ref.log" 2>&1

libs=$(printf "'%s', " $SYNTH_LIBS)
cat > "$work/job.yaml" <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [${libs%, }]
mode: replace
golden_x: free
coarse_cells: true
clock: ['clk_core', 'clk_fab', 'clk_scan']
constants: {scan_en: 0}
control_rule: off
ignored_cells: ['TAPCELL_ASAP7_75t_R']
hints: ['in/stages']
threads: 8
budget_wall_s: 1800
report_json: 'report.json'
log_file: 'eqcheck.log'
JOB
cd "$work"
eqcheck --config job.yaml > run.log 2>&1
