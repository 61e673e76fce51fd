#!/bin/bash
# Closing ECO stage: extraction of the eco_test database, the setup judges (slow corner, each
# mode), the hold judges of the delay cells they list (each mode at both corners), then the edits
# of flow/close.tcl. Judges run side by side, one thread each; any failed session ends the stage.
set -euo pipefail
build=${BUILD:-build}
openroad=${OPENROAD:-openroad}
dir=$build/close
rm -f "$dir"/judge_*.txt "$dir"/candidates.txt
mkdir -p "$dir"

EXTRACT_DB=$build/eco_test/lydney_mc.odb EXTRACT_DIR=$dir/parasitics \
  $openroad -exit flow/extract.tcl > "$dir/extract.log" 2>&1

judges() {
  local phase=$1 corners=$2 pids=() mode corner
  for mode in func capture bist shift; do
    for corner in $corners; do
      CLOSE_PHASE=$phase CLOSE_MODE=$mode CLOSE_CORNER=$corner \
        $openroad -exit flow/close_judge.tcl > "$dir/judge_${phase}_${mode}_${corner}.log" 2>&1 &
      pids+=($!)
    done
  done
  local failed=0
  for pid in "${pids[@]}"; do wait "$pid" || failed=1; done
  [ $failed -eq 0 ]
  for mode in func capture bist shift; do
    for corner in $corners; do
      grep -q "^close: judge $phase $mode $corner written" "$dir/judge_${phase}_${mode}_${corner}.log"
    done
  done
}

judges setup slow
cat "$dir"/judge_setup_*_slow.txt | awk '$1 == "setup" { for (i = 4; i <= NF; i++) print $i }' | sort -u > "$dir/candidates.txt"
echo "close: $(wc -l < "$dir/candidates.txt") delay cells on paths under the setup margin"
if [ -s "$dir/candidates.txt" ]; then judges hold "slow fast"; fi
$openroad -exit flow/close.tcl > "$dir/close.log" 2>&1
test -s "$dir/lydney_mc.odb"
