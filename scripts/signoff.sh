#!/bin/bash
# Builds the layout to GDS, runs the sign-off command on both workloads and the project's own checks.
set -uo pipefail

build=${BUILD:-build}
config=signoff/lydney_mc.toml
failed=()

# A run passes only with the verdict SIGNOFF PASS.
signoff_run() {
  local workload=$1 out=$2
  signoff run "$config" -D workload="$workload" -j "${SIGNOFF_JOBS:-8}" ${SIGNOFF_ARGS:-} --out "$out" > "$out.log" 2>&1
  tail -n 40 "$out.log"
  grep -qE "^SIGNOFF PASS" "$out.log"
}

# A step's name goes to the list of failed steps when it fails. Steps run in background branches
# below, so the list is a file.
step() {
  local name=$1
  shift
  echo "=== $name, from $(date -u +%H:%M:%S)"
  if "$@"; then
    echo "=== $name: pass at $(date -u +%H:%M:%S)"
  else
    echo "=== $name: FAIL at $(date -u +%H:%M:%S)"
    echo "$name" >> "$failed_list"
    return 1
  fi
}

own_checks() {
  step "layout figures" make check-layout
  step "layout figures, bad input" make check-layout-selftest
  step "netlist simulations" make check-netlist
  step "netlist simulations, bad inputs" make check-netlist-selftest
  step "views" make views
  step "views, bad input" make views-selftest
  return 0
}

# TOOLS
echo "=== tools"
echo "openroad $(openroad -version 2>&1 | tail -n 1)"
yosys -V
klayout -v
iverilog -V 2>&1 | head -n 1
verilator --version
signoff --version 2>&1 | head -n 1
echo "PDK_ROOT $PDK_ROOT, standard-cell Liberty $(sed -n 's/.*\$Revision: \([0-9.]*\) \$.*/\1/p' "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib" | head -n 1)"
git log -1 --format='commit %H' 2>/dev/null
git status --short --untracked-files=no | sed 's/^/changed: /'

# LAYOUT
# Nothing below can run without the GDS, so a failed build ends the run.
make gds || { echo "signoff: the layout did not build"; exit 1; }

# SIGN-OFF AND OWN CHECKS
# Both workloads run every check: they differ only in the power and drop workload, (a) the
# full-buffer motion run and (b) the scan shift of the heaviest-ranked pattern. They run one after
# the other. Side by side from the start, the two runs took more than the 47 GB of the machine and
# the kernel stopped one of them. Started an hour apart (release run of ca576a3), they filled
# the machine to 47.0 GB, 4.3 GB of it a router of another build: the sign-off process of each run
# holds about 11.3 GB to its end, and (b)'s LVS and DRC decks ran beside (a)'s last DRC deck. The project's own checks read only the final
# database and write only their own folders; they run beside the sign-off runs, one after the
# other. SIGNOFF_ARGS passes more options to both runs, such as --record.
mkdir -p "$build/signoff"
failed_list=$build/signoff/failed_steps
: > "$failed_list"
(
  step "sign-off, workload a" signoff_run a "$build/signoff/lydney_mc-a" > "$build/signoff/step_a.out" 2>&1
  step "sign-off, workload b" signoff_run b "$build/signoff/lydney_mc-b" > "$build/signoff/step_b.out" 2>&1
) &
runs=$!
own_checks > "$build/signoff/own_checks.out" 2>&1
wait "$runs"
for workload in a b; do
  grep -q "^=== sign-off, workload $workload: pass" "$build/signoff/step_$workload.out" 2>/dev/null ||
    grep -qx "sign-off, workload $workload" "$failed_list" || echo "sign-off, workload $workload" >> "$failed_list"
done
cat "$build/signoff/step_a.out" "$build/signoff/step_b.out" "$build/signoff/own_checks.out"

mapfile -t failed < "$failed_list"
echo "signoff: ${#failed[@]} steps failed${failed:+: ${failed[*]}}"
[ ${#failed[@]} -eq 0 ]
