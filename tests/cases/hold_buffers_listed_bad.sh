#!/usr/bin/env bash
# CI must fail a slice given hold buffers over the 7% share, also while signoff/pending lists
# another level's share at a higher figure
set -uo pipefail
cd "$(dirname "$0")/../.."

placed=${1:-build/phu_slice/placed.def}
build=${2:-build/tests}
bad=$build/hold_buffers_listed_bad.def
log=$build/hold_buffers_listed_bad.log
if [ ! -s "$placed" ]; then
  echo "FAIL hold_buffers_listed_bad: no placed slice at $placed"
  exit 1
fi
if grep -q '^hold_buffers[[:space:]]' signoff/pending; then
  echo "row: $(grep -m1 '^hold_buffers[[:space:]]' signoff/pending | awk '{print $1, $2, $3, $4}')"
else
  echo "no hold_buffers row in signoff/pending: the slice's share is judged with none listed"
fi

mkdir -p "$build"
IN=$placed OUT=$bad SHARE=8 openroad -no_init -exit -threads 1 tests/cases/hold_buffers_fake.tcl \
  > "$build/hold_buffers_listed_bad.make.log" 2>&1 || {
  echo "FAIL hold_buffers_listed_bad: the bad DEF was not written, see $build/hold_buffers_listed_bad.make.log"
  exit 1
}

scripts/own_check.py hold_buffers phu_slice \
  env LEVEL=phu_slice DEF="$bad" openroad -no_init -exit -threads 1 scripts/check_hold_buffers.tcl > "$log" 2>&1
status=$?
if [ "$status" -ne 0 ] && grep -q '^miss: hold_buffers/phu_slice [0-9.]* %, not listed' "$log"; then
  echo "PASS hold_buffers_listed_bad: CI fails the slice's share"
  grep -E '^(FAIL|open|miss|own check)' "$log"
  exit 0
fi
echo "FAIL hold_buffers_listed_bad: exit status $status, see $log"
exit 1
