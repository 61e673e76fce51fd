#!/bin/bash
set -uo pipefail

if [ $# -lt 2 ] || [ $# -gt 3 ]; then
  echo "usage: $0 NETLIST WORKDIR [scan|scan_host_reset|bist|reset|capture|capture_host_reset|all|selftest]"
  exit 2
fi
netlist=$1
work=$2
mode=${3:-all}
root=$(cd "$(dirname "$0")/.." && pwd)
benches=$root/tests/netlist
# A scan run of the release 1.1 netlist took 476 s alone and over 600 s beside sign-off runs.
time_limit=${NETSIM_TIME_LIMIT:-1800}

fail() {
  echo "NETSIM FAIL $*"
  exit 1
}

case $mode in
  scan|scan_host_reset|bist|reset|capture|capture_host_reset|all|selftest) ;;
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

# RTL REFERENCE
# The capture check maps every scan flop to its RTL register bit by name, and a recoded state register
# through the codes in the synthesis log. Verilator runs the RTL through the same capture edge.
synth_log=${SYNTH_LOG:-$(dirname "$netlist")/../synth/synth.log}
libraries=(
  "$kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib"
  "$kit/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"
  "$kit/sg13g2_sram/lib/RM_IHPSG13_1P_1024x64_c2_bm_bist_slow_1p08V_125C.lib"
  "$kit/sg13g2_sram/lib/RM_IHPSG13_2P_1024x32_c2_bm_bist_slow_1p08V_125C.lib"
)
rtl=("$root/rtl/lmc_pkg.sv" $(ls "$root"/rtl/*.sv | grep -v -e /lmc_pkg.sv -e /lydney_mc.sv))

rtl_reference() {
  local folder=$1
  local tool file
  for tool in yosys verilator; do
    if ! command -v "$tool" > /dev/null; then
      echo "NETSIM FAIL capture: $tool is not installed"
      return 1
    fi
  done
  for file in "$synth_log" "${libraries[@]}"; do
    if [ ! -f "$file" ]; then
      echo "NETSIM FAIL capture: $file is missing (set SYNTH_LOG to the log of the synthesis that made the netlist)"
      return 1
    fi
  done

  local reads=""
  for file in "${libraries[@]}"; do
    reads+="read_liberty -lib $file; "
  done
  # Synthesis drops constant and unread register bits and merges bits that always agree. A generic
  # synthesis of the RTL, with state registers left in their own codes, shows which bits those are.
  if ! yosys -q -l "$folder/rtl_registers.log" -p "$reads read_slang --top lydney_mc --ignore-assertions ${rtl[*]} \
      $root/rtl/lydney_mc.sv; hierarchy -check -top lydney_mc; proc; flatten; write_json $folder/rtl_registers.json; \
      synth -top lydney_mc -nofsm -run :fine; opt -full; synth -top lydney_mc -nofsm -run fine:check; \
      write_json $folder/rtl_synthesized.json" > /dev/null 2>&1; then
    tail -5 "$folder/rtl_registers.log"
    echo "NETSIM FAIL capture: Yosys could not read the RTL"
    return 1
  fi

  python3 "$benches/capture_pattern.py" prepare --chains "$folder/chains.txt" --netlist "$folder/netlist.v" \
    --registers "$folder/rtl_registers.json" --synthesized "$folder/rtl_synthesized.json" --synth-log "$synth_log" \
    --seed 1 --output "$folder" > "$folder/pattern.log" 2>&1
  local status=$?
  grep -E '^(capture:|NETSIM)' "$folder/pattern.log"
  if [ $status -ne 0 ]; then
    grep -q '^NETSIM FAIL' "$folder/pattern.log" || { tail -5 "$folder/pattern.log"; echo "NETSIM FAIL capture: no pattern"; }
    return 1
  fi

  # Functional assertions are off, because a random state breaks the invariants they check.
  if ! verilator --binary --timing --no-assert -j 2 -DFUNCTIONAL -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD \
      -Wno-SPECIFYIGN --top-module rtl_capture_tb -Mdir "$folder/rtl" -I"$benches" -I"$folder" "${rtl[@]}" \
      "${models[1]}" "${models[0]}" "${models[@]:3}" "$benches/rtl_capture_tb.sv" > "$folder/rtl_build.log" 2>&1; then
    grep '%Error' "$folder/rtl_build.log" | head -20
    echo "NETSIM FAIL capture: Verilator could not build the RTL bench"
    return 1
  fi
  timeout "$time_limit" "$folder/rtl/Vrtl_capture_tb" +result="$folder/rtl_result.txt" > "$folder/rtl_capture.log" 2>&1
  status=$?
  grep -E '^(capture:|[A-Z]+ FAIL|NETSIM)' "$folder/rtl_capture.log"
  if [ $status -ne 0 ] || ! grep -q '^capture: RTL captured' "$folder/rtl_capture.log"; then
    echo "NETSIM FAIL capture: the RTL bench ended with status $status"
    return 1
  fi
}

# ONE CHECK
# run_check CHECK FOLDER [EDIT [PLUSARG]] prepares the netlist, builds the bench and runs it.
run_check() {
  local check=$1 folder=$2 edit=${3:-} extra=${4:-}
  local start=$SECONDS
  mkdir -p "$folder"

  local prepare=(python3 "$benches/prepare_netlist.py" "$netlist" "$folder/netlist.v")
  [ "$check" = scan ] || [ "$check" = capture ] && prepare+=(--chains "$folder/chains.txt")
  [ "$check" = scan ] && prepare+=(--scan-enables "$folder/scan_enables.svh")
  [ -n "$edit" ] && prepare+=(--edit "$edit")
  if ! "${prepare[@]}" > "$folder/prepare.log" 2>&1; then
    cat "$folder/prepare.log"
    echo "NETSIM FAIL $check: the netlist could not be prepared"
    return 1
  fi
  grep -E '^(chains|scan enables|edit):' "$folder/prepare.log"

  local plusargs=(+seed=1)
  [ -n "$extra" ] && plusargs+=("$extra")
  if [ "$check" = scan ] || [ "$check" = capture ]; then
    read -r -a lengths <<< "$(sed -n 's/^lengths: //p' "$folder/prepare.log")"
    if [ ${#lengths[@]} -ne 8 ]; then
      echo "NETSIM FAIL $check: no chain lengths in $folder/prepare.log"
      return 1
    fi
    plusargs+=("${lengths[@]}")
  fi
  if [ "$check" = capture ]; then
    rtl_reference "$folder" || return 1
    plusargs+=(+load="$folder/load.mem" +result="$folder/netlist_result.txt")
  fi

  if ! iverilog -g2012 -DFUNCTIONAL -I "$benches" -I "$folder" -s "netlist_${check}_tb" -o "$folder/$check.vvp" \
      "$benches/netlist_${check}_tb.sv" "$folder/netlist.v" "${sim_models[@]}" > "$folder/compile.log" 2>&1; then
    grep -v 'sorry: ifnone' "$folder/compile.log" | head -20
    echo "NETSIM FAIL $check: Icarus could not build the bench"
    return 1
  fi

  timeout "$time_limit" vvp -n "$folder/$check.vvp" "${plusargs[@]}" > "$folder/$check.log" 2>&1
  local status=$?
  if [ "$check" = capture ] && [ $status -eq 0 ] && grep -q '^capture: shifted out' "$folder/$check.log"; then
    python3 "$benches/capture_pattern.py" compare --map "$folder/map.txt" --load "$folder/load.mem" \
      --netlist-result "$folder/netlist_result.txt" --rtl-result "$folder/rtl_result.txt" >> "$folder/$check.log" 2>&1
  fi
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
  # The shift constraints rest on this line, so the scan check cannot pass without it.
  if [ "$check" = scan ] && ! grep -q "^NETSIM PASS scan: SCE high at" "$folder/$check.log"; then
    echo "NETSIM FAIL scan: no result for the scan enable of the scan flops"
    return 1
  fi
}

# SELF-TEST
# Every bad case must fail, in the simulation, with the message its expect line names. A plusarg
# line gives the bench one more plusarg.
selftest() {
  local cases=("$root"/tests/cases/netlist_*.edit)
  [ -f "${cases[0]}" ] || fail "no bad cases in tests/cases"
  local missed=0
  for edit in "${cases[@]}"; do
    local name check expect plusarg log
    name=$(basename "$edit" .edit)
    check=$(echo "$name" | cut -d_ -f2)
    expect=$(sed -n 's/^# expect: //p' "$edit")
    plusarg=$(sed -n 's/^# plusarg: //p' "$edit")
    log=$work/selftest/$name/$check.log
    echo "=== bad case $name ($check${plusarg:+ $plusarg})"
    if run_check "$check" "$work/selftest/$name" "$edit" "$plusarg"; then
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

# Scan and capture run a second time with host_rst_n held low, which test mode must ignore.
case $mode in
  scan|bist|reset|capture)
    run_check "$mode" "$work/$mode" || exit 1
    ;;
  scan_host_reset|capture_host_reset)
    run_check "${mode%_host_reset}" "$work/$mode" "" +host_rst_n=0 || exit 1
    ;;
  all)
    failed=0
    for check in scan bist reset capture; do
      run_check "$check" "$work/$check" || failed=$((failed + 1))
    done
    for check in scan capture; do
      run_check "$check" "$work/${check}_host_reset" "" +host_rst_n=0 || failed=$((failed + 1))
    done
    [ $failed -eq 0 ] || fail "$failed of 6 netlist checks"
    echo "NETSIM PASS all"
    ;;
  selftest)
    selftest
    ;;
esac
