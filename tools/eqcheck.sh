#!/bin/sh
set -e
netlist=$1
stages=$2
work=$3

rm -rf "$work"
mkdir -p "$work/golden" "$work/candidate"
work=$(realpath "$work")

libs=""
for lib in $SLOW_LIBS $MACRO_LIB; do
    libs="$libs --lib $lib"
done
gatesyn ref --top rat $libs --remove-port scan_out -o "$work/golden/ref.v" \
    --findings "$work/golden/findings.txt" $RTL_FILES 2> "$work/ref.log"
python3 scripts/strip_ports.py "$netlist" "$work/candidate/netlist.v" --port scan_out
cp -r "$stages" "$work/stages"

lib_list=$(for lib in $SLOW_LIBS $MACRO_LIB; do printf "'%s', " "$lib"; done)
cat > "$work/job.yaml" <<JOB
input_paths:
  - ['golden/ref.v', 'golden/ref.v.boxes']
  - ['candidate/netlist.v', 'golden/ref.v.boxes']
verilog_design1_top: rat
verilog_design2_top: rat
liberty_files: [${lib_list%, }]
mode: replace
golden_x: free
coarse_cells: true
clock: ['clk', 'pclk']
control_rule: off
constants: {scan_en: 0}
hints: ['stages']
threads: $THREADS
budget_wall_s: 900
report_json: report.json
log_file: eqcheck.log
JOB

cd "$work"
eqcheck --config job.yaml
