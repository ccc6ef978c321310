#!/bin/bash
# the project's test command: function at both levels, the bank flow through
# global placement with its checks, equivalence, early sign-off and the
# floorplan check, for release 1.1 and its ECO, for the 1.125 GHz grade, for
# that grade with spare cells, for code 13 in its metal layers, for the
# gated release, for the tall top and for the mended crossing
set -uo pipefail
cd "$(dirname "$0")/.."
mkdir -p build/ci

passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  local log=build/ci/$name.log
  local start=$SECONDS
  echo "== $name: $*"
  if "$@" >"$log" 2>&1; then
    passed=$((passed + 1))
    echo "   passed in $((SECONDS - start)) s"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "   FAILED in $((SECONDS - start)) s, last lines of $log:"
    tail -n 25 "$log" | sed 's/^/   | /'
  fi
}

# reference model
step model python3 -m pytest -q model

# release 1.2 sources: the copy with the ECO patches, its model, the lock of
# the ECO bank's configuration, and the patched bench failing on the frozen
# RTL
step eco-src make eco-src
step eco-model python3 -m pytest -q build/eco/src/model
step lock-bank-eco signoff run signoff/rdr_bank_eco.toml --only lock,design --out build/signoff/rdr_bank_eco.ci
step eco-bench-fails make test-eco-bench

# release 1.5 sources: the second copy with code 13's patches, its model,
# the bank's function checks at 0.889 ns and the top's design and bench
# checks on it, and the code-13 bench failing on release 1.4's RTL
step metal-src make metal-src
step metal-model python3 -m pytest -q build/metal/src/model
step lock-bank-metal signoff run signoff/rdr_bank_metal.toml --only lock,design --out build/signoff/rdr_bank_metal.ci
step lock-top-metal signoff run signoff/rdr_metal.toml --only lock,design --out build/signoff/rdr_metal.ci
step metal-bench-fails make test-metal-bench

# supply sources against the grid settings, and the check failing on bad lists
# release 1.6: the third copy, the function of both configurations, the
# SRAM clock tests, each with its failing case, the activity check failing
# on release 1.5's bank, the new bank
# built whole, whose views the tall top reads, with its checks through
# global placement, its early sign-off run and proof, and the top proof's
# gate merge with its two bad netlists
step gated-src make gated-src
step function-bank-power signoff run signoff/rdr_bank_power.toml --only lock,design,bench,coverage,mutants -j 12 --out build/signoff/rdr_bank_power.ci
step function-top-power signoff run signoff/rdr_power.toml --only lock,design,bench -j 12 --out build/signoff/rdr_power.ci
step sram-gate make test-sram-gate
step sram-gate-fails make test-sram-gate-fails
step sram-activity-fails make test-sram-activity-fails
step phase-table make test-phase-table
step phase-table-fails make test-phase-table-fails
step bank-gated make bank-gated
step flow-bank-gated make ci-bank-gated
step equivalence-bank-gated make equivalence-bank-gated-ci
step early-bank-gated signoff run signoff/rdr_bank_power.toml --early build/gated/bank/ci/placed.def
step eq-gate-merge make test-eq-gate-merge

# the power record script on a small committed run, and failing on a flop
# given 0.3 mW, a total that does not parse and an instance left out
step power-record-fails make test-power-record

# release 1.8: the fifth copy with the APB unit's crossing mended, the strip
# top's function on it, and the directed APB tests with their failing cases:
# the resets' test, a lost reset and command_waiting held at 0, and the
# crossing with one synchronized bit late, which release 1.6's copy fails
step crossing-src make crossing-src
step function-top-crossing signoff run signoff/rdr_crossing.toml --only lock,design,bench -j 12 --out build/signoff/rdr_crossing.ci
step apb-reset make test-apb-reset
step apb-reset-fails make test-apb-reset-fails
step apb-reset-waiting-held make test-apb-reset-waiting-held
step apb-skew make test-apb-skew
step apb-skew-fails make test-apb-skew-fails

# the tall top (release 1.7, with the crossing of release 1.8): its copy,
# its function on its RTL, the bench from random and all-ones starts with
# its failing case, the proof of its RTL against the strip's with its
# failing case, its synthesis and floorplan over release 1.6's bank with
# the floorplan and scan check, the early sign-off run on that floorplan,
# and the check failing on a 13 um channel and on a bank of row B-south
# turned R0
step tall-src make tall-src
step function-top-tall signoff run signoff/rdr_tall.toml --only lock,design,bench -j 12 --out build/signoff/rdr_tall.ci
step bench-starts-tall make bench-starts-tall-rtl
step bench-starts-tall-fails make test-bench-starts-tall-rtl
step equivalence-tall-rtl make equivalence-tall-rtl
step equivalence-tall-rtl-fails make test-equivalence-tall-rtl
step flow-tall make ci-tall
step early-tall signoff run signoff/rdr_tall.toml --early build/tall/top/floorplan.def
step floorplan-check-tall-fails make test-check-floorplan-tall

step power-sources make check-power-sources
step power-sources-fails make test-power-sources

# function at both levels, with coverage from the RTL freeze on
step function-bank signoff run signoff/rdr_bank.toml --only lock,design,bench,coverage,mutants -j 12 --out build/signoff/rdr_bank.ci
step lock-top signoff run signoff/rdr.toml --only lock,design --out build/signoff/rdr.ci

# bank flow through global placement and equivalence; release 1.1's early
# sign-off run, its whole bank, its views and its top's synthesis with the
# early run on it give way to release 1.6's whole bank and the tall top's
# synthesis, floorplan and early run above
step flow-bank make ci-bank
step equivalence-bank make equivalence-bank

# release 1.3, the 1.125 GHz grade, and release 1.4, the grade with spare
# cells: the lock of every configuration (with the design check, which
# judges something where no lock is at hand), the newest top's design and
# bench checks at 0.889 ns, and the newest bank's flow through global
# placement with its spares and checks and its equivalence proof; its early
# sign-off run gives way to release 1.6's and the tall top's
step lock-eco-top signoff run signoff/rdr_eco.toml --only lock,design --out build/signoff/rdr_eco.ci
step lock-bank-1125 signoff run signoff/rdr_bank_1125.toml --only lock,design --out build/signoff/rdr_bank_1125.ci
step lock-top-1125 signoff run signoff/rdr_1125.toml --only lock,design --out build/signoff/rdr_1125.ci
step lock-bank-spare signoff run signoff/rdr_bank_spare.toml --only lock,design --out build/signoff/rdr_bank_spare.ci
step lock-top-spare signoff run signoff/rdr_spare.toml --only lock,design --out build/signoff/rdr_spare.ci
step flow-bank-spare make spare-ci-bank
step equivalence-bank-spare make spare-equivalence-bank
# the spare-cell check on that placement, and failing on a copy with one
# spare input left floating
step spare-check-bank make test-spare-check-ci
# the ECO stage's comparison of every instance with a start DEF, failing on
# a copy of that placement with one cell moved by a site
step compare-cells-fails make test-compare-cells CELLS_TEST_DEF=build/spare/bank/ci/placed.def
# the size check's count of dont-use cells failing on release 1.1's placed
# bank, and finding none in the grade's
step size-dont-use-fails make test-size-dont-use
step size-dont-use-1125 make test-size-dont-use-1125

# the floorplan and scan check runs inside ci-bank; here it must fail on a
# bank with a column turned the wrong way
step floorplan-check-fails make test-check-floorplan

# the top views' setup guard on a small extraction, and its derivation
# failing on bad ones
step views-guard make test-views-guard

echo "${failures[*]:+failed steps: ${failures[*]}}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
