#!/usr/bin/env bash
# With the slice's routed setup listed in signoff/pending, CI must still fail the slice's routing
# check on a setup figure 5 ps worse than the row's and on an unrouted net, each in a copy of the
# routed slice
set -uo pipefail
cd "$(dirname "$0")/../.."

source_dir=${1:-build/phu_slice}
build=${2:-build/tests/route_listed_bad}
for file in final.def final.spef route_drc.rpt route.log; do
  if [ ! -e "$source_dir/$file" ]; then
    echo "FAIL route_listed_bad: no $source_dir/$file"
    exit 1
  fi
done

# The row's figure; without a row the case runs against 0 ps
row=$(grep -m1 '^route_phu_slice[[:space:]]' signoff/pending)
bound=$(awk '$2 == "setup/phu_slice" && $4 ~ /^ps/ {print $3}' <<< "$row")
if [ -n "$bound" ]; then
  echo "row: $(awk '{print $1, $2, $3, $4}' <<< "$row")"
else
  echo "no setup/phu_slice row under route_phu_slice in signoff/pending: the worse setup is taken from 0 ps"
  bound=0
fi
worse=$(awk -v bound="$bound" 'BEGIN {printf "%.1f", bound - 5.0}')

rm -rf "$build"
mkdir -p "$build"
source_dir=$(realpath "$source_dir")

# A copy of the routed slice that links every file it leaves unchanged
make_case() {
  local name=$1
  mkdir -p "$build/$name"
  for file in final.def final.spef route_drc.rpt route.log; do
    ln -s "$source_dir/$file" "$build/$name/$file"
  done
}

# Name, then the lines that CI's log must hold
expect_fail() {
  local name=$1
  shift
  scripts/own_check.py route_phu_slice phu_slice \
    env LEVEL=phu_slice DIR="$build/$name" openroad -no_init -exit -threads 1 scripts/check_route.tcl \
    > "$build/$name.log" 2>&1
  local status=$?
  if [ $status -eq 0 ]; then
    echo "FAIL route_listed_bad: CI passed $name, see $build/$name.log"
    return 1
  fi
  local line
  for line in "$@"; do
    if ! grep -q "$line" "$build/$name.log"; then
      echo "FAIL route_listed_bad: $name has no line '$line', see $build/$name.log"
      return 1
    fi
  done
  echo "PASS route_listed_bad: CI fails $name"
  grep -E '^(FAIL|open|miss|own check)' "$build/$name.log"
}

failed=0

# The route stage's last routed figure made worse
make_case worse_setup
rm "$build/worse_setup/route.log"
sed -E "s/^(figure phu_slice routed wns )-?[0-9.]+ ps/\1$worse ps/" "$source_dir/route.log" > "$build/worse_setup/route.log"
expect_fail worse_setup "^miss: setup/phu_slice $worse ps" || failed=1

make_case unrouted
rm "$build/unrouted/final.def"
tests/cases/drop_first_route.py "$source_dir/final.def" "$build/unrouted/final.def" || failed=1
expect_fail unrouted '^miss: unrouted/phu_slice [1-9]' || failed=1

exit $failed
