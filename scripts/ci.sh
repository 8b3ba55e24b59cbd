#!/usr/bin/env bash
# Landing checks: sign-off of the function, the flow at full size to GDS, early sign-off and our own checks
set -uo pipefail
cd "$(dirname "$0")/.."

LEVELS="phu_slice phu_endpoint eyre_phu"
FUNCTION_CHECKS="${FUNCTION_CHECKS:-lock,design,bench,mutants}"
passed=0
failed=0
failures=""

# One step: its name, then the command. A step passes on exit 0.
step() {
  local name=$1
  shift
  echo "=== $name"
  local start=$SECONDS
  if "$@"; then
    passed=$((passed + 1))
    echo "=== $name: pass ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures="$failures $name"
    echo "=== $name: FAIL ($((SECONDS - start)) s)"
  fi
}

step "signoff lock" signoff lock

for level in $LEVELS; do
  step "function $level" signoff run "signoff/$level.toml" --only "$FUNCTION_CHECKS" \
    --out "build/signoff/ci-function-$level" -j 4
done

step "flow: every level to GDS" make gds-phu_slice gds-phu_endpoint gds-eyre_phu
step "flow: routed netlists" make netlist-phu_slice netlist-phu_endpoint netlist-eyre_phu
step "flow: global route of phu_slice as placed" make grt-phu_slice

for level in $LEVELS; do
  step "routing check $level" scripts/own_check.py "route_$level" "$level" make -s "check-route-$level"
done

for level in $LEVELS; do
  step "equivalence $level" make -s "equivalence-$level"
done
step "equivalence fails on a bad input" make -s equivalence-bad

for level in $LEVELS; do
  step "early $level" signoff run "signoff/$level.toml" --early "build/$level/placed.def" \
    --out "build/signoff/ci-early-$level" -j 4
done

for level in $LEVELS; do
  step "floorplan check $level" scripts/own_check.py "floorplan_$level" "$level" \
    env LEVEL="$level" DEF="build/$level/placed.def" make -s check-floorplan
done
step "floorplan check fails on a bad input" bash tests/cases/check_floorplan_bad_pin.sh
step "floorplan check fails on a bad input beside a listed item" bash tests/cases/floorplan_listed_bad.sh

for level in $LEVELS; do
  step "SLVT share $level" scripts/own_check.py slvt_share "$level" \
    env LEVEL="$level" DEF="build/$level/final.def" make -s check-vt-share
done
step "SLVT share of the unit" scripts/own_check.py slvt_share unit \
  env LEVEL=all DEF="build/phu_slice/final.def build/phu_endpoint/final.def build/eyre_phu/final.def" \
  make -s check-vt-share
step "SLVT share fails on a bad input" bash tests/cases/vt_share_bad.sh
for level in $LEVELS; do
  step "hold buffers $level" scripts/own_check.py hold_buffers "$level" \
    env LEVEL="$level" DEF="build/$level/final.def" make -s check-hold-buffers
done
step "hold buffer check fails on a bad input" bash tests/cases/hold_buffers_bad.sh
step "hold buffer check fails on the slice over its share, another share listed or not" bash tests/cases/hold_buffers_listed_bad.sh

step "scan shift through every chain" make scan
step "scan shift fails on a broken chain" make scan-broken
step "four-state reset check" scripts/reset_xcheck.sh
step "four-state reset check fails on a bad input" tests/cases/reset_xcheck_bad.sh
step "coverage of every level" make -s coverage
step "coverage fails on a bad input" bash tests/cases/coverage_bad.sh
step "routing check fails on a bad input" bash tests/cases/check_route_bad.sh
step "routing check fails on the slice beyond its listed setup" bash tests/cases/route_listed_bad.sh
step "crossing budget check fails on a bad input" bash tests/cases/crossing_budgets_bad.sh
step "scan enable tree stops on an inverted sink" make -s script LEVEL=phu_endpoint SCRIPT=tests/cases/scan_enable_inverted.tcl

echo
if [ -n "$failures" ]; then
  echo "failed steps:$failures"
fi
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
