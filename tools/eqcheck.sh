#!/bin/sh
# tools/eqcheck.sh TOP FILE_LIST NETLIST STAGES OUT_DIR
# Writes the RTL reference with gatesyn, then proves NETLIST equal to it with
# eqcheck, scan held off. Liberty files come from EQUIV_LIBS.
set -e
top=$1
file_list=$2
netlist=$3
stages=$4
out=$5

# eqcheck refuses paths through links and inputs in its working folder
mkdir -p "$out"
out=$(realpath "$out")
mkdir -p "$out/reference" "$out/design" "$out/hints"
cp "$netlist" "$out/design/$top.v"
cp -r "$stages"/. "$out/hints/"

# reference without the scan outputs, which the layout drives and the RTL ties
libs=""
for lib in $EQUIV_LIBS; do libs="$libs --lib $lib"; done
gatesyn ref --top "$top" $libs --remove-port scan_out \
    --findings "$out/reference/findings.txt" -o "$out/reference/$top.v" $(grep -v '^#' "$file_list")

lib_list=$(for lib in $EQUIV_LIBS; do printf "'%s', " "$lib"; done)
# every clock is listed (EQUIV_CLOCKS, clk alone by default); with several,
# eqcheck's control rule is off, so glitches and crossings go unchecked
clocks=${EQUIV_CLOCKS:-clk}
clock_list=$(for clock in $clocks; do printf "'%s', " "$clock"; done)
control_rule=""
if [ "$(echo $clocks | wc -w)" -gt 1 ]; then control_rule="control_rule: off"; fi
# EQUIV_CLONED_GATES=allow lets paired registers take copies of a clock gate,
# which a layout that gates each leaf with a copy of one gate makes
cloned_gates=""
if [ -n "${EQUIV_CLONED_GATES:-}" ]; then cloned_gates="cloned_gates: $EQUIV_CLONED_GATES"; fi
cat > "$out/job.yaml" <<JOB
input_paths:
  - ['reference/$top.v', 'reference/$top.v.boxes']
  - ['design/$top.v', 'reference/$top.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [${lib_list%, }]
mode: replace
golden_x: free
coarse_cells: true
clock: [${clock_list%, }]
${control_rule}
${cloned_gates}
constants: {scan_en: 0}
hints: ['hints']
threads: ${EQUIV_THREADS:-4}
budget_wall_s: 1800
report_json: 'report.json'
log_file: 'eqcheck.log'
JOB

cd "$out"
eqcheck --config job.yaml
