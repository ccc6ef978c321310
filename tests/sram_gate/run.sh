#!/bin/bash
set -euo pipefail
cd "$(dirname "$0")/../.."

usage() {
  echo "usage: tests/sram_gate/run.sh [--simulator default|verilator] [--source DIR] [--build DIR] wrapper|bank|top [PLUSARG ...]" >&2
  exit 2
}

source_dir=build/gated/src
build=build/gated/sram_gate
simulator=default
while [ $# -gt 0 ]; do
  case "$1" in
    --simulator) simulator=$2; shift 2 ;;
    --source) source_dir=$2; shift 2 ;;
    --build) build=$2; shift 2 ;;
    -*) usage ;;
    *) break ;;
  esac
done
[ $# -ge 1 ] || usage
bench=$1
shift
case "$source_dir" in
  /*) ;;
  *) source_dir=$PWD/$source_dir ;;
esac
[ -d "$source_dir/rtl" ] || { echo "tests/sram_gate/run.sh: no RTL in $source_dir" >&2; exit 2; }

case "$bench" in
  wrapper)
    top=sram_gate_tb
    files=(rtl/common/rdr_clock_gate.sv rtl/common/rdr_sram_256x128.sv rtl/common/rdr_sram_256x64.sv)
    ;;
  bank)
    top=bank_clear_tb
    files=(rtl/common/rdr_pkg.sv rtl/common/rdr_hash_pkg.sv rtl/common/rdr_clock_gate.sv
      rtl/common/rdr_sram_256x128.sv rtl/common/rdr_sram_256x64.sv rtl/bank/rdr_bank_update.sv
      rtl/bank/rdr_bank_inst.sv rtl/bank/rdr_bank_perm.sv rtl/bank/rdr_phase_table.sv rtl/bank/rdr_entitle.sv
      rtl/bank/rdr_bank.sv)
    ;;
  top)
    top=rdr_tb
    files=(rtl/common/rdr_pkg.sv rtl/common/rdr_hash_pkg.sv)
    for file in "$source_dir"/rtl/common/*.sv "$source_dir"/rtl/bank/*.sv "$source_dir"/rtl/top/*.sv; do
      file=${file#"$source_dir"/}
      case "$file" in
        rtl/common/rdr_pkg.sv|rtl/common/rdr_hash_pkg.sv) ;;
        *) files+=("$file") ;;
      esac
    done
    ;;
  *) usage ;;
esac
files+=(tb/models/fakeram_256x128.v tb/models/fakeram_256x64.v)

# the sources under test, then the monitor that binds into both wrappers
mkdir -p "$build"
list=$build/$bench.f
printf '%s\n' "${files[@]/#/$source_dir/}" > "$list"
printf '%s\n' "$PWD/tests/sram_gate/sram_clock_monitor.sv" >> "$list"
if [ "$bench" = top ]; then
  printf '%s\n' "$source_dir/tb/rdr_tb_pkg.sv" "$source_dir/tb/rdr_tb.sv" "$PWD/tests/sram_gate/sram_clock_summary.sv" >> "$list"
else
  printf '%s\n' "$PWD/tests/sram_gate/$top.sv" >> "$list"
fi
case "$simulator" in
  default) exec tools/simulate.sh "$list" "$top" "$@" ;;
  verilator) SIM_BUILD=$build/verilator_$bench exec tools/simulate_verilator.sh "$list" "$top" "$@" ;;
  *) usage ;;
esac
