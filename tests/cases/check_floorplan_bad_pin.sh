#!/usr/bin/env bash
# The floorplan check must fail on a slice whose sus_valid pin sits on the east edge
set -uo pipefail
cd "$(dirname "$0")/../.."

placed=${1:-build/phu_slice/placed.def}
build=${2:-build/tests}
bad=$build/pin_on_wrong_side.def
log=$build/pin_on_wrong_side.log
if [ ! -s "$placed" ]; then
  echo "FAIL check_floorplan_bad_pin: no placed slice at $placed"
  exit 1
fi

mkdir -p "$build"
IN=$placed OUT=$bad openroad -no_init -exit tests/cases/pin_on_wrong_side.tcl > "$build/pin_on_wrong_side.make.log" 2>&1 || {
  echo "FAIL check_floorplan_bad_pin: the bad DEF was not written, see $build/pin_on_wrong_side.make.log"
  exit 1
}

LEVEL=phu_slice DEF=$bad openroad -no_init -exit scripts/check_floorplan.tcl > "$log" 2>&1
status=$?
if [ "$status" -ne 0 ] && grep -q '^FAIL pins/west 1 problems (at most 0): .*sus_valid (east)' "$log"; then
  echo "PASS check_floorplan_bad_pin: the check failed as it must"
  grep '^FAIL pins/west' "$log"
  exit 0
fi
echo "FAIL check_floorplan_bad_pin: exit status $status, see $log"
exit 1
