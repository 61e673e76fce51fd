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

# SIGN-OFF
# Both workloads run every check: they differ only in the power and drop workload, (a) the
# full-buffer motion run and (b) the scan shift of the heaviest-ranked pattern. They run one after
# the other: side by side, the two runs' DRC decks and power analyses took more than the 47 GB of
# the machine, and the kernel stopped one of them. SIGNOFF_ARGS passes more options to both, such
# as --record.
mkdir -p "$build/signoff"
for workload in a b; do
  step "sign-off, workload $workload" signoff_run "$workload" "$build/signoff/lydney_mc-$workload"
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
