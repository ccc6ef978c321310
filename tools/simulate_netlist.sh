#!/bin/bash
# gate-level runs of the project's simulator: simulate_netlist.sh LIST TOP [PLUSARG ...]
# LIST names the cell models, netlists and bench; timing checks and paths are off
set -euo pipefail
list=$1
top=$2
shift 2
threads=(--threads "${SIM_THREADS:-3}")

# the build takes threads of its own beyond SIM_THREADS unless SIM_BUILD_THREADS caps it
if [ -n "${SIM_BUILD_THREADS:-}" ]; then
  threads+=(--build-threads "$SIM_BUILD_THREADS")
fi
exec poppy sim -f "$list" --top "$top" --timescale 1ns/1ps -nospecify "${threads[@]}" "$@"
