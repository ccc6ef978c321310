#!/bin/bash
# the project's simulator: simulate.sh LIST TOP [PLUSARG ...]
# LIST is a file list; the kit's sequential cells (the clock gate) are read as a library
set -euo pipefail
list=$1
top=$2
shift 2
cells=$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
threads=(--threads "${SIM_THREADS:-4}")

# the build takes threads of its own beyond SIM_THREADS unless SIM_BUILD_THREADS caps it
if [ -n "${SIM_BUILD_THREADS:-}" ]; then
  threads+=(--build-threads "$SIM_BUILD_THREADS")
fi
exec poppy sim -f "$list" -v "$cells" --top "$top" --timescale 1ns/1ps "${threads[@]}" "$@"
