#!/bin/bash
# the testbench on netlists: bench_netlist.sh LIST FOLDER PERIOD RUN... [-- SIMULATOR_OPTION...]
# LIST names the cell and macro models, the packages, the netlists and the
# bench. A run passes only on its own BENCH PASS line and a clean exit.
set -uo pipefail
list=$1
folder=$2
period=$3
shift 3
runs=()
while [ $# -gt 0 ] && [ "$1" != -- ]; do
  runs+=("$1")
  shift
done
[ "${1:-}" = -- ] && shift
[ ${#runs[@]} -gt 0 ] || { echo "bench_netlist.sh: no runs" >&2; exit 2; }
simulate=$(dirname "$0")/../tools/simulate_netlist.sh
mkdir -p "$folder"

failed=0
for name in "${runs[@]}"; do
  log=$folder/$name.log
  start=$(date +%s.%N)
  status=0
  "$simulate" "$list" rdr_tb "$@" +test="$name" +period_ns="$period" > "$log" 2>&1 || status=$?
  seconds=$(awk -v start="$start" -v end="$(date +%s.%N)" 'BEGIN { printf "%.2f", end - start }')
  result=$(grep -E '^BENCH' "$log" | tail -1 || true)
  if [ -z "$result" ]; then
    result="BENCH FAIL $name: no result line, simulator exit $status"
  elif [ "$status" -ne 0 ] && [ "$result" = "BENCH PASS" ]; then
    result="BENCH FAIL $name: simulator exit $status"
  fi
  [ "$result" = "BENCH PASS" ] || failed=$((failed + 1))
  printf '%-12s %6s s  %s\n' "$name" "$seconds" "$result"
done
[ "$failed" -eq 0 ]
