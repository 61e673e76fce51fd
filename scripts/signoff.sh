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

# LAYOUT
# Nothing below can run without the GDS, so a failed build ends the run.
make gds || { echo "signoff: the layout did not build"; exit 1; }

# SIGN-OFF
# Both workloads run every check, side by side: they differ only in the power and drop workload,
# (a) the full-buffer motion run and (b) the scan shift of the heaviest-ranked pattern.
# SIGNOFF_ARGS passes more options to both, such as --record.
mkdir -p "$build/signoff"
for workload in a b; do
  signoff run "$config" -D workload=$workload -j "${SIGNOFF_JOBS:-6}" ${SIGNOFF_ARGS:-} \
    --out "$build/signoff/lydney_mc-$workload" > "$build/signoff/lydney_mc-$workload.log" 2>&1 &
  eval "pid_$workload=$!"
done
wait "$pid_a"
wait "$pid_b"
for workload in a b; do
  tail -n 30 "$build/signoff/lydney_mc-$workload.log"
  step "sign-off, workload $workload" grep -qE "^SIGNOFF PASS" "$build/signoff/lydney_mc-$workload.log"
done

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
