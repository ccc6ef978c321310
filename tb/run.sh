#!/usr/bin/env bash
set -euo pipefail

usage() {
  echo "usage: tb/run.sh [--simulator default|verilator] [--period NS] TEST|all [PLUSARG ...]" >&2
  exit 2
}

root=$(cd "$(dirname "$0")/.." && pwd)
build=${RDR_BENCH_BUILD:-$root/build/bench}
simulator=default
period=0.941
tests=(workload positions reasons writes flip core_reset apb_reset resets apb phase ways)

while [ $# -gt 0 ]; do
  case "$1" in
    --simulator) simulator=$2; shift 2 ;;
    --period) period=$2; shift 2 ;;
    -*) usage ;;
    *) break ;;
  esac
done
[ $# -ge 1 ] || usage
test=$1
shift

# packages first, then the rest of the design, the macro models and the bench
cd "$root"
files=(rtl/common/rdr_pkg.sv rtl/common/rdr_hash_pkg.sv)
for file in rtl/common/*.sv rtl/bank/*.sv rtl/top/*.sv; do
  case "$file" in
    rtl/common/rdr_pkg.sv|rtl/common/rdr_hash_pkg.sv) ;;
    *) [ -e "$file" ] && files+=("$file") ;;
  esac
done
files+=(tb/models/fakeram_256x128.v tb/models/fakeram_256x64.v tb/rdr_tb_pkg.sv tb/rdr_tb.sv)

mkdir -p "$build"
list=$build/files.f
printf '%s\n' "${files[@]/#/$root/}" > "$list"

if [ "$test" = all ]; then
  runs=("${tests[@]}")
else
  runs=("$test")
fi

# a run passes only on its own BENCH PASS line and a clean exit of the simulator
report() {
  local name=$1 start=$2 log=$3 status=$4
  local seconds result
  seconds=$(awk -v start="$start" -v end="$(date +%s.%N)" 'BEGIN { printf "%.2f", end - start }')
  result=$(grep -E '^BENCH' "$log" | tail -1 || true)
  if [ -z "$result" ]; then
    result="BENCH FAIL $name: no result line, simulator exit $status"
  elif [ "$status" -ne 0 ] && [ "$result" = "BENCH PASS" ]; then
    result="BENCH FAIL $name: simulator exit $status"
  fi
  [ "$result" = "BENCH PASS" ] || failed=$((failed + 1))
  printf '%-12s %6s s  %s\n' "$name" "$seconds" "$result"
}

case "$simulator" in
  default)
    simulate=$root/tools/simulate.sh
    suffix=
    ;;
  verilator)
    export SIM_BUILD=$build/verilator
    simulate=$root/tools/simulate_verilator.sh
    suffix=.verilator
    "$simulate" --build-only "$list" rdr_tb
    ;;
  *)
    usage
    ;;
esac

failed=0
for name in "${runs[@]}"; do
  log=$build/$name$suffix.log
  start=$(date +%s.%N)
  status=0
  "$simulate" "$list" rdr_tb +test="$name" "$@" +period_ns="$period" > "$log" 2>&1 || status=$?
  report "$name" "$start" "$log" "$status"
done
[ "$failed" -eq 0 ]
