#!/bin/bash
# Runs the function checks of the sign-off command against top-level cases remade by the
# reference model of this commit. The committed cases come from the lock and hold the compares of
# release 1.0.2, which the forward pass and weight scaling of release 1.1 no longer give.
set -uo pipefail

build=$(realpath -m "${BUILD:-build}/remade_cases")
tree=$build/tree
jobs=${JOBS:-6}
rm -rf "$build"
mkdir -p "$tree"

# COPY OF THE COMMITTED TREE
git ls-files -z | rsync -a --from0 --files-from=- ./ "$tree/" || exit 1

# REMADE CASES
# The pending rows of the committed cases do not apply to the remade ones.
(cd "$tree" && python3 model/make_cases.py) || exit 1
: > "$tree/signoff/pending"
for file in tests/cases/workload_*.hex tests/cases/edge_*.hex; do
  rows=$(diff <(grep -v '^//' "$file") <(grep -v '^//' "$tree/$file") | grep -c '^>')
  echo "remade $file: $rows rows differ"
done

# CHECKS IN THE COPY
# CHECKS=power,ir with WORKLOAD=a judges workload (a) on the layout of this build folder, whose
# synthesis and final stages the copy reads.
checks=${CHECKS:-bench,coverage,mutants}
workload=${WORKLOAD:-a}
mkdir -p "$tree/build"
for stage in synth final; do ln -s "$(realpath "${BUILD:-build}/$stage")" "$tree/build/$stage"; done
(cd "$tree" && signoff run signoff/lydney_mc.toml -D workload="$workload" --only "$checks" -j "$jobs" \
  --out "$build/signoff") | tee "$build/signoff.log"
grep -q '^SIGNOFF PARTIAL' "$build/signoff.log" && ! grep -qE '^(FAIL|ERROR) ' "$build/signoff.log"
