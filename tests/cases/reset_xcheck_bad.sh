#!/usr/bin/env bash
# The reset X check must fail without a reset and on a suspend port whose skid_valid has no reset
set -uo pipefail
cd "$(dirname "$0")/../.."

build=${1:-build/tests/reset_xcheck}
patched=$build/patched/phu_suspend_port.v
mkdir -p "$build/patched"

# rsm_error is checked only with its valid in all three runs, so that each run stands or falls
# by the fault that it was given alone
run() {
  local name=$1
  shift
  scripts/reset_xcheck.sh --build "$build/$name" --starts x --rsm-error-with-valid "$@" > "$build/$name.log" 2>&1
}

expect_fail() {
  local name=$1
  local line=$2
  if [ "$3" -ne 0 ] && grep -q '^FAIL reset_xcheck:' "$build/$name.log" && grep -q "$line" "$build/$name.log"; then
    echo "PASS reset_xcheck_bad: $name failed as it must"
    grep -E "$line|^FAIL reset_xcheck:" "$build/$name.log" | head -n 3
    return 0
  fi
  echo "FAIL reset_xcheck_bad: $name did not fail with '$line' (exit status $3), see $build/$name.log"
  return 1
}

failed=0

# the same run on the RTL as it is
run good
status=$?
if [ "$status" -eq 0 ] && grep -q '^PASS reset_xcheck:' "$build/good.log"; then
  echo "PASS reset_xcheck_bad: the RTL as it is passes"
else
  echo "FAIL reset_xcheck_bad: the RTL as it is did not pass (exit status $status), see $build/good.log"
  failed=1
fi

# no reset at all
run no_reset --reset-edges 0
expect_fail no_reset '^X cmt0_ready unknown at' $? || failed=1

# skid_valid left without reset
sed "/skid_valid <= 1'b0;/d" rtl/top/phu_suspend_port.v > "$patched"
if cmp -s rtl/top/phu_suspend_port.v "$patched"; then
  echo "FAIL reset_xcheck_bad: the reset of skid_valid was not found in rtl/top/phu_suspend_port.v"
  exit 1
fi
run skid_valid --replace "rtl/top/phu_suspend_port.v=$patched"
expect_fail skid_valid '^X sus0_ready unknown at' $? || failed=1

exit "$failed"
