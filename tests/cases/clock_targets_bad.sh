#!/usr/bin/env bash
# The clock target and clock slew checks must fail on a top without its tree, on a tap that does
# not exist, on constraints without a clock slew limit and on slews over the limit, and the slew
# check must pass its item under a limit that every slew meets. The inputs are the placed levels
# with estimated parasitics, so each run fails somewhere.
set -uo pipefail
cd "$(dirname "$0")/../.."

build=${1:-build/flat/tests}
inputs=build/flat/test_inputs
mkdir -p "$build"
if ! make -s flat-test-inputs FLAT_DIR=build/flat > "$build/inputs.log" 2>&1; then
  echo "FAIL clock_targets_bad: no test inputs from the placed levels, see $build/inputs.log"
  exit 1
fi

# Name, the check, the lines that its log must hold (one a line), then variables of the run
expect() {
  local name=$1
  local check=$2
  local lines=$3
  shift 3
  env OUT_phu_slice=$inputs/phu_slice OUT_phu_endpoint=$inputs/phu_endpoint OUT_eyre_phu=$inputs/eyre_phu \
    "$@" make -s flat-check CHECK="$check" CORNER=SS MODE=func FLAT_DIR="$build/$name" > "$build/$name.log" 2>&1
  local status=$?
  local line
  while read -r line; do
    if ! grep -q "$line" "$build/$name.log"; then
      echo "FAIL clock_targets_bad: $name has no line '$line' (exit status $status), see $build/$name.log"
      return 1
    fi
  done <<< "$lines"
  if [ $status -eq 0 ]; then
    echo "FAIL clock_targets_bad: $name passed, see $build/$name.log"
    return 1
  fi
  echo "PASS clock_targets_bad: $name"
  while read -r line; do
    grep -m 1 "$line" "$build/$name.log"
  done <<< "$lines"
}

# Constraints of mode func with the clock slew limit taken out, or set to a given value
constraints() {
  local file=$1
  local limit=$2
  {
    echo "rename set_max_transition set_max_transition_of_constraints"
    echo "proc set_max_transition {args} {}"
    echo "source $PWD/constraints/eyre_phu.func.sdc"
    if [ -n "$limit" ]; then
      echo "set_max_transition_of_constraints -clock_path $limit [get_clocks clk]"
    fi
  } > "$file"
}

failed=0
expect no_top_tree clock_targets "$(printf '%s\n' \
  '^FAIL clock_targets/taps/SS: 0 top cells are named \*htree_tap_west\*' \
  '^FAIL clock_targets/skew/SS: ' \
  '^FAIL clock_targets/insertion/SS: ')" || failed=1

expect missing_tap clock_targets '^FAIL clock_targets/taps/SS: no pin u_slice9/clk' \
  TAP_PINS="u_slice0/clk u_slice9/clk" || failed=1

constraints "$build/no_limit.sdc" ""
expect no_slew_limit clock_slew '^FAIL clock_slew/inputs: .*no_limit.sdc sets no set_max_transition -clock_path on clk' \
  CONSTRAINTS="$build/no_limit.sdc" || failed=1

constraints "$build/tight_limit.sdc" 1
expect slew_over_limit clock_slew '^FAIL clock_slew/func/SS: [1-9][0-9]* of [0-9]* clock tree pins over the 1.0 ps limit on clk' \
  CONSTRAINTS="$build/tight_limit.sdc" || failed=1

constraints "$build/loose_limit.sdc" 1000000
expect slew_under_limit clock_slew '^PASS clock_slew/func/SS: 0 of [0-9]* clock tree pins over the 1000000.0 ps limit on clk' \
  CONSTRAINTS="$build/loose_limit.sdc" || failed=1
exit $failed
