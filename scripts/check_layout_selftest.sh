#!/bin/bash
set -uo pipefail

build=${BUILD:-build}
openroad=${OPENROAD:-openroad}
out=$build/final/layout_selftest
mkdir -p "$out"
status=0

run_bad_case() {
  local name=$1
  shift
  if env "$@" "$openroad" -exit scripts/check_layout.tcl > "$out/$name.log" 2>&1; then
    echo "check_layout selftest: $name passed"
    status=1
  fi
}

expect_line() {
  local name=$1 pattern=$2
  if grep -qE "$pattern" "$out/$name.log"; then
    echo "check_layout selftest: $name gives: $(grep -E "$pattern" "$out/$name.log" | cut -c1-100)"
  else
    echo "check_layout selftest: $name has no line matching '$pattern'"
    status=1
  fi
}

# NO CLOCK TREE
run_bad_case placed ODB="$build/place/lydney_mc.odb"
expect_line placed '^clock_skew_slow .* FAIL  no clock tree'
expect_line placed '^clock_insertion .* FAIL  no clock tree'

# WRONG PARASITICS
# The typical extraction given for the slow corner, and the slow one for the fast corner.
run_bad_case typical_spef SPEF="$build/final/parasitics/typ.spef"
expect_line typical_spef '^parasitics +1 +1.12 +FAIL  .*typ.spef is not the slow corner'
run_bad_case slow_spef_fast SPEF_FAST="$build/final/parasitics/slow.spef"
expect_line slow_spef_fast '^parasitics +1.12 +0.88 +FAIL  .*slow.spef is not the fast corner'

# BROKEN SCAN CHAIN
if ! "$openroad" -exit tests/cases/layout_break_chain.tcl > "$out/break_chain.log" 2>&1; then
  echo "check_layout selftest: the broken chain case could not be made"
  exit 1
fi
run_bad_case broken_chain ODB="$build/final/layout_broken_chain.odb"
expect_line broken_chain '^scan_chain_balance .* FAIL  chain 5 ends after [0-9]+ flops on .*, not at pwm\[5\]'
rm -f "$build/final/layout_broken_chain.odb"

exit $status
