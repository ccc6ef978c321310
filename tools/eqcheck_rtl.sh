#!/bin/sh
# tools/eqcheck_rtl.sh TOP GOLDEN_LIST CANDIDATE_LIST OUT_DIR
# Proves the RTL of CANDIDATE_LIST equal to the RTL of GOLDEN_LIST, register
# by register and at every port. gatesyn writes the golden as its reference
# and the candidate in generic gates, and eqcheck pairs their registers by
# name. Liberty files come from EQUIV_LIBS, the modules kept as boxes from
# EQUIV_BLACKBOXES and the clocks from EQUIV_CLOCKS.
set -e
top=$1
golden_list=$2
candidate_list=$3
out=$4

# eqcheck refuses paths through links and inputs in its working folder
mkdir -p "$out"
out=$(realpath "$out")
rm -rf "$out/golden" "$out/candidate"
mkdir -p "$out/golden" "$out/candidate"

libs=""
for lib in $EQUIV_LIBS; do libs="$libs --lib $lib"; done
boxes=""
for module in ${EQUIV_BLACKBOXES:-}; do boxes="$boxes --blackbox $module"; done
gatesyn ref --top "$top" $libs $boxes --findings "$out/golden/findings.txt" \
    -o "$out/golden/$top.v" $(grep -v '^#' "$golden_list") > "$out/golden/ref.log" 2>&1 \
    || { tail -20 "$out/golden/ref.log"; echo "rtl proof: not run (golden reference)"; exit 4; }

# the candidate's registers stay as written, so that each pairs with the
# golden's by name; the dump after bit blasting holds generic gates only
EQUIV_TOP=$top EQUIV_LIST=$(realpath "$candidate_list") EQUIV_GATES="$out/candidate/$top.gates.v" \
    gatesyn "$(dirname "$(realpath "$0")")/rtl_gates.tcl" > "$out/candidate/gates.log" 2>&1 \
    || { tail -20 "$out/candidate/gates.log"; echo "rtl proof: not run (candidate gates)"; exit 4; }
test -s "$out/candidate/$top.gates.v" || { echo "rtl proof: not run (no candidate gates)"; exit 4; }

lib_list=$(for lib in $EQUIV_LIBS; do printf "'%s', " "$lib"; done)
clocks=${EQUIV_CLOCKS:-clk}
clock_list=$(for clock in $clocks; do printf "'%s', " "$clock"; done)
cat > "$out/job.yaml" <<JOB
input_paths:
  - ['golden/$top.v', 'golden/$top.v.boxes']
  - ['candidate/$top.gates.v', 'golden/$top.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [${lib_list%, }]
registers: paired
coarse_cells: true
fine_cells: both
clock: [${clock_list%, }]
threads: ${EQUIV_THREADS:-4}
budget_wall_s: ${EQUIV_WALL_S:-900}
report_json: 'report.json'
log_file: 'eqcheck.log'
JOB

# exit 0 equivalent, 1 not equivalent, 2 undecided, 3 and above refused
cd "$out"
status=0
eqcheck --config job.yaml > run.log 2>&1 || status=$?
grep "Verdict:" run.log || tail -20 run.log
case $status in
  0) echo "rtl proof: equivalent" ;;
  1) echo "rtl proof: not equivalent" ;;
  2) echo "rtl proof: undecided" ;;
  *) echo "rtl proof: not run (exit $status)" ;;
esac
exit $status
