#!/bin/bash
# usage: tests/sram_gate/check.sh SOURCE BUILD
set -uo pipefail
cd "$(dirname "$0")/../.."
source_dir=$1
build=$2
mkdir -p "$build"
failed=0

# wrapper tests, both widths in one run
tests/sram_gate/run.sh --source "$source_dir" --build "$build" wrapper > "$build/wrapper.log" 2>&1
status=$?
grep -E '^(PASS|FAIL) [a-z_]+:' "$build/wrapper.log" | grep -v '^PASS sram_gate:'
if [ "$status" != 0 ] || ! grep -q '^PASS sram_gate: every test' "$build/wrapper.log"; then
  echo "FAIL wrapper tests: simulator exit $status, see $build/wrapper.log"
  failed=1
fi

# lookups at the last clear edge and at the edge after it
tests/sram_gate/run.sh --source "$source_dir" --build "$build" bank > "$build/bank.log" 2>&1
status=$?
grep -E '^(PASS|FAIL) [a-z_]+:' "$build/bank.log" | grep -v '^PASS bank_clear:'
if [ "$status" != 0 ] || ! grep -q '^PASS bank_clear: every case' "$build/bank.log"; then
  echo "FAIL bank clear cases: simulator exit $status, see $build/bank.log"
  failed=1
fi

# The lookup one edge earlier is barred. It passes only when the run ends,
# fails, and names the bank's idle_while_clearing assertion.
tests/sram_gate/run.sh --source "$source_dir" --build "$build" bank +case=barred > "$build/barred.log" 2>&1
status=$?
if [ "$status" != 0 ] && grep -q '^BARRED lookup_before_last_clear_edge:' "$build/barred.log" \
  && grep -q 'dut\.idle_while_clearing' "$build/barred.log"; then
  echo "PASS lookup_before_last_clear_edge: barred, idle_while_clearing fired"
else
  echo "FAIL lookup_before_last_clear_edge: simulator exit $status without idle_while_clearing, see $build/barred.log"
  failed=1
fi

# the release bench with the monitor in all 64 wrappers, at the 1.125 GHz grade
period=0.889
for run in workload resets; do
  tests/sram_gate/run.sh --source "$source_dir" --build "$build" top +test=$run +period_ns=$period \
    > "$build/top_$run.log" 2>&1
  status=$?
  summary=$(grep '^SRAM clocks: ' "$build/top_$run.log" | tail -1)
  if [ "$status" = 0 ] && grep -qx 'BENCH PASS' "$build/top_$run.log" \
    && echo "$summary" | awk -F '[ ,]+' '{ exit !($5 == $10 && $5 > 0 && $14 == 0) }'; then
    echo "PASS top_$run: BENCH PASS, ${summary#SRAM clocks: }"
  else
    echo "FAIL top_$run: simulator exit $status, ${summary:-no SRAM clock summary}, see $build/top_$run.log"
    failed=1
  fi
done

exit $failed
