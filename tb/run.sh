#!/usr/bin/env bash
set -euo pipefail

usage() {
  echo "usage: tb/run.sh [--simulator verilator|default] [--period NS] TEST|all [PLUSARG ...]" >&2
  exit 2
}

root=$(cd "$(dirname "$0")/.." && pwd)
build=${RDR_BENCH_BUILD:-$root/build/bench}
simulator=verilator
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
cells=$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

mkdir -p "$build"
list=$build/files.f
printf '%s\n' "${files[@]/#/$root/}" > "$list"

if [ "$test" = all ]; then
  runs=("${tests[@]}")
else
  runs=("$test")
fi

report() {
  local name=$1 start=$2 log=$3
  local seconds
  seconds=$(awk -v start="$start" -v end="$(date +%s.%N)" 'BEGIN { printf "%.2f", end - start }')
  printf '%-12s %6s s  %s\n' "$name" "$seconds" "$(grep -E '^BENCH' "$log" | tail -1)"
}

case "$simulator" in
  verilator)
    binary=$build/verilator/rdr_tb
    stamp=$build/verilator/sources.txt
    sources=$(cat "$list"; md5sum "${files[@]}")
    if [ ! -x "$binary" ] || [ "$sources" != "$(cat "$stamp" 2>/dev/null)" ]; then
      verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
        --top-module rdr_tb --build-jobs 4 -Mdir "$build/verilator" -o rdr_tb \
        -f "$list" -v "$cells" > "$build/verilator.log" 2>&1 \
        || { tail -40 "$build/verilator.log"; exit 1; }
      echo "$sources" > "$stamp"
    fi
    for name in "${runs[@]}"; do
      start=$(date +%s.%N)
      "$binary" +test="$name" "$@" +period_ns="$period" > "$build/$name.log" 2>&1 || true
      report "$name" "$start" "$build/$name.log"
    done
    ;;
  default)
    for name in "${runs[@]}"; do
      start=$(date +%s.%N)
      "$root/tools/simulate.sh" "$list" rdr_tb +test="$name" "$@" +period_ns="$period" \
        > "$build/$name.default.log" 2>&1 || true
      report "$name" "$start" "$build/$name.default.log"
    done
    ;;
  *)
    usage
    ;;
esac
