#!/usr/bin/env bash
# The hold buffer check must fail before a clock tree and on hold buffers of 8% of the cell
# area, and pass on the same level with 1%
set -uo pipefail
cd "$(dirname "$0")/../.."

placed=${1:-build/phu_endpoint/placed.def}
build=${2:-build/tests}
if [ ! -s "$placed" ]; then
  echo "FAIL hold_buffers_bad: no placed endpoint at $placed"
  exit 1
fi
mkdir -p "$build"

make_input() {
  local name=$1
  local share=$2
  IN=$placed OUT=$build/$name.def SHARE=$share openroad -no_init -exit -threads 1 tests/cases/hold_buffers_fake.tcl \
    > "$build/$name.make.log" 2>&1
}

# Name, DEF, whether the check must fail (1) or pass (0), and the lines its log must hold
expect() {
  local name=$1
  local def=$2
  local want=$3
  shift 3
  LEVEL=phu_endpoint DEF=$def openroad -no_init -exit -threads 1 scripts/check_hold_buffers.tcl > "$build/$name.log" 2>&1
  local status=$?
  local line
  for line in "$@"; do
    if ! grep -q "$line" "$build/$name.log"; then
      echo "FAIL hold_buffers_bad: $name has no line '$line' (exit status $status), see $build/$name.log"
      return 1
    fi
  done
  if [ $((status != 0)) -ne "$want" ]; then
    echo "FAIL hold_buffers_bad: $name ended with exit status $status, see $build/$name.log"
    return 1
  fi
  echo "PASS hold_buffers_bad: $name"
  grep -E '^(PASS|FAIL) |^hold_buffers/' "$build/$name.log"
}

failed=0
expect no_clock_tree "$placed" 1 '^FAIL clock_tree/phu_endpoint 1 problems (at most 0): no clock tree yet' \
  '^hold_buffers/phu_endpoint: not measured, no clock tree yet' || failed=1

if make_input hold_buffers_bad 8 && make_input hold_buffers_good 1; then
  expect hold_buffers_over "$build/hold_buffers_bad.def" 1 '^PASS clock_tree/phu_endpoint' \
    '^FAIL hold_buffers/phu_endpoint [0-9.]* % (under 7.0): [0-9]* hold buffers' || failed=1
  expect hold_buffers_under "$build/hold_buffers_good.def" 0 '^PASS clock_tree/phu_endpoint' \
    '^PASS hold_buffers/phu_endpoint' || failed=1
else
  echo "FAIL hold_buffers_bad: the bad DEFs were not written, see $build/*.make.log"
  failed=1
fi
exit $failed
