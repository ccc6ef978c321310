#!/bin/bash
# verilator runs: simulate_verilator.sh [--build-only] LIST TOP [PLUSARG ...]
# the model is built in SIM_BUILD and rebuilt only when the list or a listed file changes
set -euo pipefail

build_only=0
if [ "${1:-}" = --build-only ]; then
  build_only=1
  shift
fi
list=$1
top=$2
shift 2
build=${SIM_BUILD:-$(dirname "$list")/verilator}
cells=$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
options=(--binary --timing --timescale 1ns/1ps --assert -Wno-fatal -Wno-lint -Wno-style
  -Wno-SPECIFYIGN -Wno-TIMESCALEMOD -j "${SIM_THREADS:-4}")

# rebuild on any change of options, list or sources
mkdir -p "$build"
stamp=$build/sources.txt
sources=$(echo "${options[*]} $top"; cat "$list"; sed '/^[-+]/d' "$list" | xargs -r md5sum; md5sum "$cells")
if [ ! -x "$build/$top" ] || [ "$sources" != "$(cat "$stamp" 2>/dev/null)" ]; then
  rm -f "$stamp"
  verilator "${options[@]}" --top-module "$top" -Mdir "$build" -o "$top" \
    -f "$list" -v "$cells" > "$build/build.log" 2>&1 \
    || { tail -40 "$build/build.log"; exit 1; }
  echo "$sources" > "$stamp"
fi

[ "$build_only" = 1 ] && exit 0
exec "$build/$top" "$@"
