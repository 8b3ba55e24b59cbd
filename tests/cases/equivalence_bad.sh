#!/usr/bin/env bash
# The equivalence check must fail where one AND2 gate of the layout's or the synthesized netlist
# became an OR2
set -uo pipefail
cd "$(dirname "$0")/../.."

usage() {
  echo "usage: tests/cases/equivalence_bad.sh [LEVEL] [--netlist FILE] [--build DIR]"
}

level=phu_endpoint
netlist=""
build=build/tests/equivalence_bad
while [ $# -gt 0 ]; do
  case $1 in
    --netlist) netlist=$2; shift 2 ;;
    --build) build=$2; shift 2 ;;
    -h|--help) usage; exit 0 ;;
    -*) usage; exit 2 ;;
    *) level=$1; shift ;;
  esac
done
mkdir -p "$build"

# The first AND2 outside the scan chains becomes an OR2 of the same size
flip() {
  awk '!done && $1 ~ /^AND2x[246]_ASAP7_75t_/ && $2 !~ /^scan_/ {
         sub(/^ *AND2x/, " OR2x"); done = 1; print "flipped " $2 " in " FILENAME > "/dev/stderr" }
       { print }' "$1" > "$2" 2> "$2.txt"
  if cmp -s "$1" "$2"; then
    echo "FAIL equivalence_bad: no AND2 gate found in $1"
    exit 1
  fi
  cat "$2.txt"
}

# A case passes when the named proof finds the designs not equivalent. The layout proof allows
# copies of clock gates, and where the flipped gate feeds a gate's enable it then names the points
# that differ but gives no answer, since the copies have no partner by name; that counts too, as
# the check fails and shows the difference.
expect_fail() {
  local name=$1
  local proof=$2
  shift 2
  make --no-print-directory equivalence-"$level" EQUIVALENCE_DIR="$build/$name" "$@" > "$build/$name.log" 2>&1
  local status=$?
  if [ "$status" -ne 0 ] && grep -q -e "^FAIL equivalence/$level $proof: not equivalent" \
      -e "^FAIL equivalence/$level $proof: points differ, no answer" "$build/$name.log"; then
    echo "PASS equivalence_bad: $name failed its $proof proof as it must"
    grep "^FAIL equivalence/$level $proof" "$build/$name.log"
    return 0
  fi
  echo "FAIL equivalence_bad: $name did not fail its $proof proof (exit status $status), see $build/$name.log"
  return 1
}

# The netlists as they are pass
make --no-print-directory equivalence-"$level" EQUIVALENCE_DIR="$build/good" ${netlist:+NETLIST="$netlist"} \
  > "$build/good.log" 2>&1
status=$?
if [ "$status" -ne 0 ]; then
  echo "FAIL equivalence_bad: the netlists as they are did not pass (exit status $status), see $build/good.log"
  exit 1
fi
netlist=$(sed -n "s/^netlist of $level: //p" "$build/good.log")
echo "PASS equivalence_bad: $netlist as it is passes"

failed=0

flip "$netlist" "$build/layout_flipped.v"
expect_fail layout_flipped layout NETLIST="$build/layout_flipped.v" || failed=1

flip "build/$level/synth.v" "$build/synthesized_flipped.v"
expect_fail synthesized_flipped rtl NETLIST="$netlist" SYNTH_NETLIST="$build/synthesized_flipped.v" || failed=1

exit "$failed"
