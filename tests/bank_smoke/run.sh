#!/bin/sh
set -eu
cd "$(dirname "$0")/../.."

simulator=default
if [ "${1:-}" = --simulator ] && [ $# -ge 2 ]; then
  simulator=$2
  shift 2
fi

case "$simulator" in
  default)
    exec tools/simulate.sh tests/bank_smoke/files.f bank_smoke_tb "$@"
    ;;
  verilator)
    SIM_BUILD=${SIM_BUILD:-build/bank_smoke} exec tools/simulate_verilator.sh tests/bank_smoke/files.f bank_smoke_tb "$@"
    ;;
  *)
    echo "usage: tests/bank_smoke/run.sh [--simulator default|verilator] [PLUSARG ...]" >&2
    exit 2
    ;;
esac
