#!/bin/bash
# Builds the layout to GDS, runs the sign-off command on both workloads and the project's own checks.
set -uo pipefail

build=${BUILD:-build}
config=signoff/lydney_mc.toml
failed=()

step() {
  local name=$1
  shift
  echo "=== $name"
  if "$@"; then
    echo "=== $name: pass"
  else
    echo "=== $name: FAIL"
    failed+=("$name")
  fi
}

# A run limited by --only ends PARTIAL when all that it ran passed.
signoff_run() {
  local verdict=$1 out=$2
  shift 2
  mkdir -p "$(dirname "$out")"
  signoff run "$config" "$@" --out "$out" | tee "$out.log"
  grep -qE "^SIGNOFF $verdict" "$out.log"
}

# LAYOUT
# Nothing below can run without the GDS, so a failed build ends the run.
make gds || { echo "signoff: the layout did not build"; exit 1; }

# SIGN-OFF
step "sign-off, workload a" signoff_run PASS "$build/signoff/lydney_mc-a" -j "${SIGNOFF_JOBS:-8}"
step "sign-off power and drop, workload b" signoff_run PARTIAL "$build/signoff/lydney_mc-b" -j "${SIGNOFF_JOBS:-8}" -D workload=b --only power,ir

# OWN CHECKS
step "layout figures" make check-layout
step "layout figures, bad input" make check-layout-selftest
step "netlist simulations" make check-netlist
step "netlist simulations, bad inputs" make check-netlist-selftest

# HAND-OFF VIEWS
step "views" make views
step "views, bad input" make views-selftest

echo "signoff: ${#failed[@]} steps failed${failed:+: ${failed[*]}}"
[ ${#failed[@]} -eq 0 ]
