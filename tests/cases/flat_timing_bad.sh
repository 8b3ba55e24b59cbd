#!/usr/bin/env bash
# The flat timing check must fail on a missing netlist, on libraries of the wrong corner and on a
# partition whose parasitics lack half its nets. The inputs are the placed levels with estimated
# parasitics.
set -uo pipefail
cd "$(dirname "$0")/../.."

build=${1:-build/flat/tests}
inputs=build/flat/test_inputs
mkdir -p "$build"
if ! make -s flat-test-inputs FLAT_DIR=build/flat > "$build/inputs.log" 2>&1; then
  echo "FAIL flat_timing_bad: no test inputs from the placed levels, see $build/inputs.log"
  exit 1
fi

# Name, the line that the check's log must hold, then the make target and variables of the run
expect() {
  local name=$1
  local line=$2
  shift 2
  env OUT_phu_slice=$inputs/phu_slice OUT_phu_endpoint=$inputs/phu_endpoint OUT_eyre_phu=$inputs/eyre_phu \
    MODE=func FLAT_DIR="$build/$name" make -s "$@" > "$build/$name.log" 2>&1
  local status=$?
  if ! grep -q "$line" "$build/$name.log"; then
    echo "FAIL flat_timing_bad: $name has no line '$line' (exit status $status), see $build/$name.log"
    return 1
  fi
  if [ $status -eq 0 ]; then
    echo "FAIL flat_timing_bad: $name passed, see $build/$name.log"
    return 1
  fi
  echo "PASS flat_timing_bad: $name"
  grep -m 1 "$line" "$build/$name.log"
}

failed=0
mkdir -p "$build/empty"
expect missing_netlist '^FAIL flat_timing/inputs: .*empty/layout/final.v is missing or empty' \
  flat-check CHECK=flat_timing CORNER=SS OUT_phu_endpoint="$build/empty" || failed=1

# The slow libraries, which the layout scripts get, at the fast corner
expect wrong_corner '^FAIL flat_timing/inputs: .*_SS_.* is not a library of corner FF' \
  script LEVEL=eyre_phu SCRIPT=scripts/flat_timing.tcl CORNER=FF || failed=1

# Half the endpoint's nets dropped from its parasitics
cut=$build/cut_endpoint
mkdir -p "$cut/parasitics"
ln -sfn "$(realpath $inputs/phu_endpoint/layout)" "$cut/layout"
awk '/^\*D_NET/ { count++; skip = count % 2 } !skip { print } /^\*END/ { skip = 0 }' \
  "$inputs/phu_endpoint/parasitics/SS.spef" > "$cut/parasitics/SS.spef"
expect cut_parasitics '^FAIL flat_timing/parasitics/u_endpoint/SS: [1-9][0-9]* loaded nets without parasitics' \
  flat-check CHECK=flat_timing CORNER=SS OUT_phu_endpoint="$cut" || failed=1
exit $failed
