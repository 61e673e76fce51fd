#!/bin/bash
set -uo pipefail

build=${BUILD:-build}/reset_domains
root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root" || exit 1
mkdir -p "$build"
failed=0

for tool in yosys python3; do
  command -v "$tool" > /dev/null || { echo "RESET FAIL $tool is not installed"; exit 1; }
done

# run_check NAME TOP FILES... writes the flat netlist and the check's report of one design.
run_check() {
  local name=$1 top=$2
  shift 2
  if ! RTL="$*" RESET_TOP=$top RESET_JSON=$build/$name.json yosys -q -l "$build/$name.yosys.log" \
      -c scripts/reset_domains.tcl > /dev/null 2>&1; then
    grep -E '^ERROR|error:' "$build/$name.yosys.log" | head -10
    echo "RESET FAIL cannot check: Yosys could not read $name" > "$build/$name.log"
    return 1
  fi
  python3 scripts/reset_domains.py "$build/$name.json" --top "$top" > "$build/$name.log" 2>&1
}

# DESIGN
rtl=$(ls rtl/*.sv | sort | tr '\n' ' ')
echo "=== design lydney_mc, $(echo $rtl | wc -w) files in rtl/"
run_check design lydney_mc $rtl
status=$?
cat "$build/design.log"
[ $status -eq 0 ] && grep -q '^RESET PASS' "$build/design.log" || failed=$((failed + 1))

# CASES
# A bad case must fail with exactly the violations that its expect lines list, and a good case
# must pass. The cases may use the synchronizer wrapper.
for case in tests/cases/reset_domains_bad_*.sv tests/cases/reset_domains_good_*.sv; do
  name=$(basename "$case" .sv)
  echo "=== case $name"
  run_check "$name" "$name" rtl/lmc_sync.sv "$case"
  status=$?
  if [[ $name == reset_domains_good_* ]]; then
    grep -E '^(RESET|function|test mode)' "$build/$name.log"
    if [ $status -eq 0 ] && grep -q '^RESET PASS' "$build/$name.log"; then
      echo "selftest: $name passed"
    else
      echo "selftest: $name failed, but it must pass"
      failed=$((failed + 1))
    fi
    continue
  fi
  sed -n 's|^// expect: ||p' "$case" | sort > "$build/$name.expected"
  grep '^RESET FAIL ' "$build/$name.log" | grep -v ' violations$' | sort > "$build/$name.found"
  if [ $status -eq 0 ]; then
    echo "selftest: $name PASSED, so the check missed it"
    failed=$((failed + 1))
  elif [ ! -s "$build/$name.expected" ] || ! diff "$build/$name.expected" "$build/$name.found"; then
    echo "selftest: $name failed, but not with the expected violations (< expected, > found)"
    failed=$((failed + 1))
  else
    echo "selftest: $name caught with its $(wc -l < "$build/$name.found") expected lines"
  fi
done

if [ $failed -ne 0 ]; then
  echo "RESET DOMAINS FAIL: $failed of the design and its cases"
  exit 1
fi
echo "RESET DOMAINS PASS"
