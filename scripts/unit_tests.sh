#!/bin/bash
# Builds every unit testbench in tests/unit with Verilator and runs its cases.
set -uo pipefail

build=${BUILD:-build}/unit
jobs=${JOBS:-4}
mkdir -p "$build"

cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
srams=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
models="$cells/sg13g2_udp.v $cells/sg13g2_stdcell.v
  $srams/RM_IHPSG13_1P_1024x64_c2_bm_bist.v $srams/RM_IHPSG13_1P_core_behavioral_bm_bist.v
  $srams/RM_IHPSG13_2P_1024x32_c2_bm_bist.v $srams/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
rtl="rtl/lmc_pkg.sv $(ls rtl/*.sv | grep -v -e lmc_pkg.sv -e lydney_mc.sv -e lmc_core.sv)"

# BENCHES AND THEIR RUNS
declare -A runs=(
  [host_link_tb]="+seed=1 +seed=2 +seed=3"
  [clock_reset_tb]="+seed=1 +seed=2"
  [point_buffer_tb]="+seed=1"
  [mbist_tb]="+fault=none +fault=point2_stuck1 +fault=speed_stuck0"
  [planner_tb]="$(ls tests/cases/motion/planner_*.txt | sed 's/^/+case=/' | tr '\n' ' ')"
  [interpolator_tb]="+seed=1"
  [interpolator_accuracy_tb]="+case=tests/cases/motion/interpolator_accuracy.txt +fault=late"
  [planner_profile_tb]="$(ls tests/cases/motion/profile_*.txt | sed 's/^/+case=/' | tr '\n' ' ')
    +fault=junction_speed +fault=two_junctions +fault=stop_on_free_junction +fault=stall
    +fault=acceleration +fault=jerk +fault=unfinished"
  [servo_lane_tb]="+seed=1"
  [capture_pwm_tb]="+seed=1"
)

compile() {
  local bench=$1
  verilator --binary --timing --assert -j 2 -DFUNCTIONAL -Wno-fatal -Wno-lint -Wno-style \
    -Wno-TIMESCALEMOD -Wno-SPECIFYIGN --top-module "$bench" -Mdir "$build/$bench" \
    $rtl $models "tests/unit/$bench.sv" > "$build/$bench.build.log" 2>&1
}
export -f compile
export build rtl models

# BUILD
printf '%s\n' "${!runs[@]}" | xargs -P "$jobs" -I{} bash -c 'compile {} || echo "build failed: {}"' \
  | tee "$build/build_errors.txt"

# RUN
passed=0
failed=0
for bench in $(printf '%s\n' "${!runs[@]}" | sort); do
  for plusargs in ${runs[$bench]}; do
    log="$build/$bench.${plusargs//[^a-zA-Z0-9_.]/_}.log"
    if [ -x "$build/$bench/V$bench" ]; then
      timeout 120 "$build/$bench/V$bench" $plusargs > "$log" 2>&1
      status=$?
    else
      echo "no executable" > "$log"
      status=1
    fi
    # A bench closes on 'N passed, N failed' or on a line 'PASS <bench>'.
    summary=$(grep -E '[0-9]+ passed, [0-9]+ failed$|^PASS ' "$log" | tail -1)
    if [ $status -eq 0 ] && [ -n "$summary" ] && { [[ "$summary" == PASS* ]] || [[ "$summary" =~ (^|[^0-9])0\ failed$ ]]; } \
       && ! grep -qE 'Assertion failed|%Error|^FAIL' "$log"; then
      passed=$((passed + 1))
      echo "PASS  $bench $plusargs  ($summary)"
    else
      failed=$((failed + 1))
      echo "FAIL  $bench $plusargs  (${summary:-no summary line}, exit $status, see $log)"
    fi
  done
done

# MODEL CHECKS
model_check() {
  local name=$1
  shift
  local log="$build/$name.log"
  timeout 300 "$@" > "$log" 2>&1
  local status=$?
  local summary
  summary=$(grep -E '[0-9]+ passed, [0-9]+ failed$' "$log" | tail -1)
  if [ $status -eq 0 ] && [[ "$summary" =~ (^|[^0-9])0\ failed$ ]]; then
    passed=$((passed + 1))
    echo "PASS  $name  ($summary)"
  else
    failed=$((failed + 1))
    echo "FAIL  $name  (${summary:-no summary line}, exit $status, see $log)"
  fi
}

model_check planner_profile python3 tests/unit/planner_profile.py
model_check planner_profile_self_test python3 tests/unit/planner_profile.py \
  --self-test tests/cases/motion/profile_stall_after_clamp.txt
model_check interpolator_accuracy python3 tests/unit/interpolator_accuracy.py

# The accuracy bench reads exact values written by its generator, so a changed bound or case
# set must be written again.
python3 tests/unit/interpolator_accuracy.py --write --out "$build/interpolator_accuracy.txt" \
  > "$build/interpolator_accuracy_write.log" 2>&1
if cmp -s "$build/interpolator_accuracy.txt" tests/cases/motion/interpolator_accuracy.txt; then
  passed=$((passed + 1))
  echo "PASS  interpolator_accuracy.txt matches its generator"
else
  failed=$((failed + 1))
  echo "FAIL  interpolator_accuracy.txt differs from tests/unit/interpolator_accuracy.py --write"
fi

echo "unit: $passed passed, $failed failed"
[ $failed -eq 0 ]
