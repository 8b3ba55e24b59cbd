#!/usr/bin/env bash
# The routing check must fail on a net without wires, on a DRC report with a violation and on
# a route log without its slack, each in a copy of the routed endpoint
set -uo pipefail
cd "$(dirname "$0")/../.."

source_dir=${1:-build/phu_endpoint}
build=${2:-build/tests/check_route_bad}
# The router leaves its DRC report empty when nothing is left
for file in final.def final.spef route_drc.rpt route.log; do
  if [ ! -e "$source_dir/$file" ] || { [ "$file" != route_drc.rpt ] && [ ! -s "$source_dir/$file" ]; }; then
    echo "FAIL check_route_bad: no $source_dir/$file"
    exit 1
  fi
done
rm -rf "$build"
mkdir -p "$build"

# A copy of the routed level in which one thing is wrong
make_case() {
  local name=$1
  mkdir -p "$build/$name"
  cp "$source_dir/final.def" "$source_dir/final.spef" "$source_dir/route_drc.rpt" "$source_dir/route.log" "$build/$name/"
}

# Name, then the line that the check's log must hold
expect_fail() {
  local name=$1
  local line=$2
  LEVEL=phu_endpoint DIR="$build/$name" openroad -no_init -exit -threads 1 scripts/check_route.tcl \
    > "$build/$name.log" 2>&1
  local status=$?
  if [ $status -eq 0 ]; then
    echo "FAIL check_route_bad: $name passed, see $build/$name.log"
    return 1
  fi
  if ! grep -q "$line" "$build/$name.log"; then
    echo "FAIL check_route_bad: $name has no line '$line' (exit status $status), see $build/$name.log"
    return 1
  fi
  echo "PASS check_route_bad: $name fails: $(grep -m1 "$line" "$build/$name.log")"
}

failed=0

# The wiring of the first routed signal net with two pins or more is dropped from the DEF
make_case unrouted
tests/cases/drop_first_route.py "$source_dir/final.def" "$build/unrouted/final.def" || failed=1
expect_fail unrouted '^FAIL unrouted/phu_endpoint [1-9][0-9]* nets' || failed=1

make_case drc
printf '%s\n' '  violation type: Short' '    srcs: net1 net2' '    bbox = ( 1, 1 ) - ( 2, 2 ) on Layer M2' \
  > "$build/drc/route_drc.rpt"
expect_fail drc '^FAIL route_drc/phu_endpoint 1 violations' || failed=1

make_case no_slack
grep -v '^figure phu_endpoint routed' "$source_dir/route.log" > "$build/no_slack/route.log"
expect_fail no_slack '^FAIL inputs/phu_endpoint 1 missing (at most 0): no routed slack' || failed=1

exit $failed
