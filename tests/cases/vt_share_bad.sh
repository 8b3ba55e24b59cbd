#!/usr/bin/env bash
# The SLVT share check must fail on a slice whose RVT cells were all swapped to SLVT
set -uo pipefail
cd "$(dirname "$0")/../.."

placed=${1:-build/phu_slice/placed.def}
build=${2:-build/tests}
bad=$build/vt_share_bad.def
log=$build/vt_share_bad.log
if [ ! -s "$placed" ]; then
  echo "FAIL vt_share_bad: no placed slice at $placed"
  exit 1
fi

mkdir -p "$build"
IN=$placed OUT=$bad openroad -no_init -exit -threads 1 tests/cases/vt_share_swap.tcl > "$build/vt_share_swap.log" 2>&1 || {
  echo "FAIL vt_share_bad: the bad DEF was not written, see $build/vt_share_swap.log"
  exit 1
}

LEVEL=phu_slice DEF=$bad openroad -no_init -exit -threads 1 scripts/check_vt_share.tcl > "$log" 2>&1
status=$?
if [ "$status" -ne 0 ] && grep -q '^FAIL slvt/phu_slice [0-9.]* % (at most 28.0): SLVT' "$log"; then
  echo "PASS vt_share_bad: the check failed as it must"
  grep '^FAIL slvt/phu_slice' "$log"
  exit 0
fi
echo "FAIL vt_share_bad: exit status $status, see $log"
exit 1
