#!/bin/bash
# Repeat check: two builds of one checkout, each from an empty build folder at the thread count
# pinned in flow/config.tcl, must give byte-equal final netlist, DEF and GDS.
#
#   scripts/repeat_build.sh build              builds $BUILD/repeat/one and two side by side, then compares
#   scripts/repeat_build.sh compare DIR1 DIR2  compares two build folders
#   scripts/repeat_build.sh selftest           a changed input must make the compare fail
#
# The compare writes DIR2/../checksums.txt: one line per file with both SHA-256 sums, the final
# files first and then every stage's output in flow order, so that the first stage whose output
# differs is named. It exits 1 when a final file differs or is missing.
set -uo pipefail

build=${BUILD:-build}
design=lydney_mc
repeat=$build/repeat

# Every stage output in flow order, then the three hand-off files.
stages=(
  synth/$design.v
  floorplan/$design.odb
  pdn/$design.odb
  scan/$design.odb
  place/$design.odb
  cts/$design.odb
  grt/func.odb
  grt/shift.odb
  grt/$design.odb
  drt/$design.odb
  eco/$design.odb
  eco_test/capture.odb
  eco_test/$design.odb
  close/$design.odb
  final/$design.odb
)
finals=(final/$design.v final/$design.def final/$design.gds)

sum() { if [ -f "$1" ]; then sha256sum "$1" | cut -d' ' -f1; else echo missing; fi; }

compare() {
  local one=$1 two=$2 out=$3 failed=0 first=""
  {
    echo "# $one against $two"
    echo "# file  sha256 of the first  sha256 of the second  verdict"
    for file in "${finals[@]}"; do
      local a b verdict
      a=$(sum "$one/$file")
      b=$(sum "$two/$file")
      if [ "$a" = missing ] || [ "$b" = missing ]; then verdict=MISSING; failed=1
      elif [ "$a" = "$b" ]; then verdict=equal
      else verdict=DIFFERENT; failed=1
      fi
      echo "$file  $a  $b  $verdict"
    done
    for file in "${stages[@]}"; do
      local a b verdict
      a=$(sum "$one/$file")
      b=$(sum "$two/$file")
      if [ "$a" = missing ] || [ "$b" = missing ]; then verdict=MISSING
      elif [ "$a" = "$b" ]; then verdict=equal
      else verdict=DIFFERENT
      fi
      [ "$verdict" != equal ] && [ -z "$first" ] && first=$file
      echo "$file  $a  $b  $verdict"
    done
    echo "# first stage output that differs: ${first:-none}"
    if [ $failed -eq 0 ]; then echo "REPEAT PASS: netlist, DEF and GDS are byte-equal"
    else echo "REPEAT FAIL: the final netlist, DEF or GDS differ or are missing"
    fi
    # The group runs in a subshell of the pipeline, so its status carries the verdict.
    [ $failed -eq 0 ]
  } | tee "$out"
}

case ${1:-build} in
  build)
    rm -rf "$repeat/one" "$repeat/two"
    mkdir -p "$repeat"
    # The two builds run side by side, each with the pinned thread count.
    make gds BUILD="$repeat/one" > "$repeat/one.log" 2>&1 &
    first=$!
    make gds BUILD="$repeat/two" > "$repeat/two.log" 2>&1 &
    second=$!
    wait $first || { echo "REPEAT FAIL: the first build stopped (see $repeat/one.log)"; exit 1; }
    wait $second || { echo "REPEAT FAIL: the second build stopped (see $repeat/two.log)"; exit 1; }
    compare "$repeat/one" "$repeat/two" "$repeat/checksums.txt"
    ;;
  compare)
    [ $# -eq 3 ] || { echo "usage: $0 compare DIR1 DIR2"; exit 2; }
    compare "$2" "$3" "$(dirname "$3")/checksums_$(basename "$3").txt"
    ;;
  selftest)
    # A copy of the first build is made again from a copy of the checkout in which
    # tests/cases/repeat_changed_input.patch changes one input of the final stage. The content
    # stamps remake only the final and GDS stages, and the compare must then fail on the DEF.
    [ -f "$repeat/one/final/$design.gds" ] || { echo "REPEAT SELFTEST FAIL: no first build in $repeat/one"; exit 1; }
    changed=$repeat/changed
    rm -rf "$changed" "$changed.src"
    mkdir -p "$changed.src"
    git ls-files -z | xargs -0 cp --parents -t "$changed.src"
    ( cd "$changed.src" && patch -p1 --quiet < tests/cases/repeat_changed_input.patch ) ||
      { echo "REPEAT SELFTEST FAIL: the changed input did not apply"; exit 1; }
    cp -a "$repeat/one" "$changed"
    ( cd "$changed.src" && make gds BUILD="$(realpath "$changed")" ) > "$changed.log" 2>&1 ||
      { echo "REPEAT SELFTEST FAIL: the changed build stopped (see $changed.log)"; exit 1; }
    if compare "$repeat/one" "$changed" "$repeat/checksums_changed.txt" > "$repeat/selftest.log"; then
      cat "$repeat/selftest.log"
      echo "REPEAT SELFTEST FAIL: the compare passed on a changed input"
      exit 1
    fi
    cat "$repeat/selftest.log"
    # The earlier stages were not remade, so their outputs must still be equal.
    grep -q "^final/$design.def .* DIFFERENT$" "$repeat/selftest.log" &&
      grep -q "^eco_test/$design.odb .* equal$" "$repeat/selftest.log" ||
      { echo "REPEAT SELFTEST FAIL: the compare did not name the changed DEF alone"; exit 1; }
    echo "REPEAT SELFTEST PASS: the compare failed on the changed input"
    ;;
  *)
    echo "usage: $0 build | compare DIR1 DIR2 | selftest"; exit 2 ;;
esac
