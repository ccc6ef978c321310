#!/bin/sh
set -eu
cd "$(dirname "$0")/../.."

simulator=default
if [ "${1:-}" = --simulator ] && [ $# -ge 2 ]; then
  simulator=$2
  shift 2
fi

files=${PHASE_TABLE_FILES:-tests/phase_table/files.f}

case "$simulator" in
  default)
    exec tools/simulate.sh "$files" phase_table_tb "$@"
    ;;
  verilator)
    SIM_BUILD=${SIM_BUILD:-build/phase_table/verilator} exec tools/simulate_verilator.sh "$files" phase_table_tb "$@"
    ;;
  *)
    echo "usage: tests/phase_table/run.sh [--simulator default|verilator] [PLUSARG ...]" >&2
    exit 2
    ;;
esac
