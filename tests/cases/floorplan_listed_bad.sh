#!/usr/bin/env bash
# With a pending row for one floorplan item, CI must still fail the slice on another: rec_valid
# on the west edge is listed, sus_valid on the east edge is not
set -uo pipefail
cd "$(dirname "$0")/../.."

placed=${1:-build/phu_slice/placed.def}
build=${2:-build/tests}
bad=$build/floorplan_listed_bad.def
pending=$build/floorplan_listed_bad.pending
log=$build/floorplan_listed_bad.log
if [ ! -s "$placed" ]; then
  echo "FAIL floorplan_listed_bad: no placed slice at $placed"
  exit 1
fi

mkdir -p "$build"
MOVES="sus_valid east rec_valid west" IN=$placed OUT=$bad openroad -no_init -exit tests/cases/pin_on_wrong_side.tcl \
  > "$build/floorplan_listed_bad.make.log" 2>&1 || {
  echo "FAIL floorplan_listed_bad: the bad DEF was not written, see $build/floorplan_listed_bad.make.log"
  exit 1
}

# The project's pending list and one row of the slice's floorplan
cp signoff/pending "$pending"
echo "floorplan_phu_slice      pins/east 1 problems: rec_valid on the west edge" >> "$pending"

scripts/own_check.py --pending "$pending" floorplan_phu_slice phu_slice \
  env LEVEL=phu_slice DEF="$bad" openroad -no_init -exit scripts/check_floorplan.tcl > "$log" 2>&1
status=$?
if [ "$status" -ne 0 ] && grep -q '^open: pins/east 1 problems' "$log" && grep -q '^miss: pins/west 1 problems' "$log"; then
  echo "PASS floorplan_listed_bad: CI fails the slice on the item that the row does not list"
  grep -E '^(FAIL|open|miss|own check)' "$log"
  exit 0
fi
echo "FAIL floorplan_listed_bad: exit status $status, see $log"
exit 1
