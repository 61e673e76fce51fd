#!/bin/bash
set -uo pipefail

if [ $# -lt 2 ] || [ $# -gt 3 ]; then
  echo "usage: $0 NETLIST WORKDIR [scan|bist|reset|all|selftest]"
  exit 2
fi
netlist=$1
work=$2
mode=${3:-all}
root=$(cd "$(dirname "$0")/.." && pwd)
benches=$root/tests/netlist
time_limit=${NETSIM_TIME_LIMIT:-600}

fail() {
  echo "NETSIM FAIL $*"
  exit 1
}

case $mode in
  scan|bist|reset|all|selftest) ;;
  *) fail "no check named $mode" ;;
esac

# TOOLS AND MODELS
for tool in iverilog vvp python3 timeout; do
  command -v "$tool" > /dev/null || fail "$tool is not installed"
done
# Icarus 12 leaves the delayed nets of the kit's timing checks undriven, so every flop stays unknown.
icarus=$(iverilog -V 2>&1 | sed -n 's/^Icarus Verilog version \([0-9]*\)\..*/\1/p')
[ -n "$icarus" ] && [ "$icarus" -ge 13 ] || fail "Icarus Verilog 13 or later is needed, $(command -v iverilog) is '$(iverilog -V 2>&1 | head -1)'"
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
srams=$kit/sg13g2_sram/verilog
models=(
  "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
  "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
  "$kit/sg13g2_io/verilog/sg13g2_io.v"
  "$srams/RM_IHPSG13_1P_1024x64_c2_bm_bist.v"
  "$srams/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  "$srams/RM_IHPSG13_2P_1024x32_c2_bm_bist.v"
  "$srams/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
)
for file in "$netlist" "${models[@]}"; do
  [ -f "$file" ] || fail "$file is missing"
done
mkdir -p "$work" || fail "cannot create $work"
work=$(cd "$work" && pwd)

# CELL MODELS
# The kit's flip-flops switch Q with no delay, so in Icarus a register behind a longer branch of the
# zero-delay clock tree would take its neighbour's new value. A 100 ps delay on Q is added to a
# copy in the work folder.
plain_q=$(grep -c '^\s*buf (Q, int_fwire_IQ);' "${models[0]}")
sed 's/^\(\s*\)buf (Q, int_fwire_IQ);/\1buf #(0.1) (Q, int_fwire_IQ);/' "${models[0]}" > "$work/stdcell_q_delay.v"
delayed_q=$(grep -c 'buf #(0.1) (Q, int_fwire_IQ);' "$work/stdcell_q_delay.v")
[ "$plain_q" -gt 0 ] && [ "$plain_q" = "$delayed_q" ] || fail "the flip-flop models did not take the Q delay"
sim_models=("$work/stdcell_q_delay.v" "${models[@]:1}")

# ONE CHECK
# run_check CHECK FOLDER [EDIT] prepares the netlist, builds the bench and runs it.
run_check() {
  local check=$1 folder=$2 edit=${3:-}
  local start=$SECONDS
  mkdir -p "$folder"

  local prepare=(python3 "$benches/prepare_netlist.py" "$netlist" "$folder/netlist.v")
  [ "$check" = scan ] && prepare+=(--chains "$folder/chains.txt")
  [ -n "$edit" ] && prepare+=(--edit "$edit")
  if ! "${prepare[@]}" > "$folder/prepare.log" 2>&1; then
    cat "$folder/prepare.log"
    echo "NETSIM FAIL $check: the netlist could not be prepared"
    return 1
  fi
  grep -E '^(chains|edit):' "$folder/prepare.log"

  local plusargs=(+seed=1)
  if [ "$check" = scan ]; then
    read -r -a lengths <<< "$(sed -n 's/^lengths: //p' "$folder/prepare.log")"
    if [ ${#lengths[@]} -ne 8 ]; then
      echo "NETSIM FAIL scan: no chain lengths in $folder/prepare.log"
      return 1
    fi
    plusargs+=("${lengths[@]}")
  fi

  if ! iverilog -g2012 -DFUNCTIONAL -I "$benches" -s "netlist_${check}_tb" -o "$folder/$check.vvp" \
      "$benches/netlist_${check}_tb.sv" "$folder/netlist.v" "${sim_models[@]}" > "$folder/compile.log" 2>&1; then
    grep -v 'sorry: ifnone' "$folder/compile.log" | head -20
    echo "NETSIM FAIL $check: Icarus could not build the bench"
    return 1
  fi

  timeout "$time_limit" vvp -n "$folder/$check.vvp" "${plusargs[@]}" > "$folder/$check.log" 2>&1
  local status=$?
  grep -E "^($check:|[A-Z]+ FAIL|NETSIM)" "$folder/$check.log" | head -40
  echo "$check: $((SECONDS - start)) s, log in $folder/$check.log"
  if [ $status -eq 124 ]; then
    echo "NETSIM FAIL $check: no result within $time_limit s"
    return 1
  fi
  if [ $status -ne 0 ]; then
    echo "NETSIM FAIL $check: vvp ended with status $status"
    return 1
  fi
  if ! grep -qx "NETSIM PASS $check" "$folder/$check.log" || grep -q "FAIL" "$folder/$check.log"; then
    echo "NETSIM FAIL $check: the bench did not pass"
    return 1
  fi
}

# SELF-TEST
# Every bad case must fail, in the simulation, with the message its expect line names.
selftest() {
  local cases=("$root"/tests/cases/netlist_*.edit)
  [ -f "${cases[0]}" ] || fail "no bad cases in tests/cases"
  local missed=0
  for edit in "${cases[@]}"; do
    local name check expect log
    name=$(basename "$edit" .edit)
    check=$(echo "$name" | cut -d_ -f2)
    expect=$(sed -n 's/^# expect: //p' "$edit")
    log=$work/selftest/$name/$check.log
    echo "=== bad case $name ($check)"
    if run_check "$check" "$work/selftest/$name" "$edit"; then
      echo "selftest: $name PASSED, so the check missed it"
      missed=$((missed + 1))
    elif [ -z "$expect" ] || ! grep -qF -- "$expect" "$log" 2>/dev/null; then
      echo "selftest: $name failed, but not with '$expect'"
      missed=$((missed + 1))
    else
      echo "selftest: $name caught"
    fi
  done
  [ $missed -eq 0 ] || fail "selftest: $missed of ${#cases[@]} bad cases not caught"
  echo "NETSIM PASS selftest: ${#cases[@]} bad cases caught"
}

case $mode in
  scan|bist|reset)
    run_check "$mode" "$work/$mode" || exit 1
    ;;
  all)
    failed=0
    for check in scan bist reset; do
      run_check "$check" "$work/$check" || failed=$((failed + 1))
    done
    [ $failed -eq 0 ] || fail "$failed of 3 netlist checks"
    echo "NETSIM PASS all"
    ;;
  selftest)
    selftest
    ;;
esac
