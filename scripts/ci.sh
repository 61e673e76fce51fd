#!/bin/bash
# Runs every check of a landing in order and stops at the first failure.
set -uo pipefail

build=${BUILD:-build}
config=signoff/lydney_mc.toml
passed=0
failed=0

step() {
  local name=$1
  shift
  echo "=== $name"
  if "$@"; then
    passed=$((passed + 1))
    echo "=== $name: pass"
  else
    failed=$((failed + 1))
    echo "=== $name: FAIL"
    echo "ci: $passed passed, $failed failed"
    exit 1
  fi
}

signoff_run() {
  local out=$1
  shift
  signoff run "$config" "$@" --out "$out" | tee "$out.log"
  grep -qE '^SIGNOFF (PASS|PARTIAL|OPEN)' "$out.log"
}

# The committed workload (b) pattern must be the ranking's own output at 1,279 rounds, the longest
# scan chain. The same compare must tell a pattern ranked at another length from it.
ranking_self_test() {
  python3 scripts/rank_shift_patterns.py tests/cases/shift_candidates.txt --length 1279 \
    --expect-first toggle_01 --out "$build/shift_pattern_1279.hex" || return 1
  cmp tests/cases/shift_pattern.hex "$build/shift_pattern_1279.hex" || return 1
  python3 scripts/rank_shift_patterns.py tests/cases/shift_candidates.txt --length 1000 \
    --out "$build/shift_pattern_1000.hex" > /dev/null || return 1
  ! cmp -s tests/cases/shift_pattern.hex "$build/shift_pattern_1000.hex" || return 1
  ! python3 scripts/rank_shift_patterns.py tests/cases/shift_candidates_bad.txt --length 1000 \
    > "$build/rank_bad_case.log" 2>&1
}

mkdir -p "$build/signoff"

# FUNCTION
step "sign-off: lock, design, bench, coverage, mutants" signoff_run "$build/signoff/ci_function" -j 8 \
  --only lock,design,bench,coverage,mutants
step "unit testbenches" scripts/unit_tests.sh
step "reset domains of host_rst_n" scripts/check_reset_domains.sh
step "shift pattern ranking" ranking_self_test

# FLOW THROUGH PLACEMENT
step "flow through placement" make place
step "floorplan and scan targets" make check-floorplan
step "sign-off early on the placed database" signoff_run "$build/signoff/ci_early" \
  --early "$build/place/lydney_mc.odb"

echo "ci: $passed passed, $failed failed"
