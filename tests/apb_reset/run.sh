#!/bin/sh
set -eu
cd "$(dirname "$0")/../.."

simulator=default
if [ "${1:-}" = --simulator ] && [ $# -ge 2 ]; then
  simulator=$2
  shift 2
fi

files=${APB_RESET_FILES:-tests/apb_reset/files.f}

case "$simulator" in
  default)
    exec tools/simulate.sh "$files" apb_reset_tb "$@"
    ;;
  verilator)
    SIM_BUILD=${SIM_BUILD:-build/apb_reset/verilator} exec tools/simulate_verilator.sh "$files" apb_reset_tb "$@"
    ;;
  *)
    echo "usage: tests/apb_reset/run.sh [--simulator default|verilator] [PLUSARG ...]" >&2
    exit 2
    ;;
esac
