#!/usr/bin/env bash
# Reset X check: simulations of the RTL from power-up, one for each start state
set -uo pipefail
cd "$(dirname "$0")/.."

usage() {
  echo "usage: scripts/reset_xcheck.sh [--starts 'x random:N ...'] [--reset-edges N] [--replace FILE=COPY]"
  echo "                               [--rsm-error-with-valid] [--build DIR]"
}

build=${XCHECK_DIR:-build/reset_xcheck}
starts="x random:1 random:2 random:3 random:4"
plusargs=""
replace=""
while [ $# -gt 0 ]; do
  case $1 in
    --starts) starts=$2; shift 2 ;;
    --reset-edges) plusargs="$plusargs +reset_edges=$2"; shift 2 ;;
    --replace) replace="$replace $2"; shift 2 ;;
    --rsm-error-with-valid) plusargs="$plusargs +rsm_error_with_valid"; shift ;;
    --build) build=$2; shift 2 ;;
    -h|--help) usage; exit 0 ;;
    *) usage; exit 2 ;;
  esac
done

for pair in $replace; do
  if [ ! -s "${pair#*=}" ] || [ ! -s "${pair%%=*}" ]; then
    echo "FAIL reset_xcheck: --replace $pair names a missing file"
    exit 1
  fi
done

# One run a start state. A run passes only on a clean exit with the PASS line and no FAIL line.
passed=0
failed=0
for start in $starts; do
  case $start in
    x|random:[0-9]*) ;;
    *) echo "FAIL reset_xcheck: unknown start $start"; exit 2 ;;
  esac
  name=${start/:/_}
  log=$build/$name/sim.log
  mkdir -p "$build/$name"
  echo "=== start $start"
  begin=$SECONDS
  make --no-print-directory -f tools/reset_xcheck.mk reset-xcheck XCHECK_DIR="$build/$name" \
    XCHECK_START="$start" XCHECK_ARGS="$plusargs" XCHECK_REPLACE="$replace" > "$log" 2>&1
  status=$?
  grep -E '^(X |OPEN |reset held|rsm_error is|suspends )' "$log" | grep -v ' is [xz01]* at edge' | head -n 30
  if [ "$status" -eq 0 ] && grep -q '^PASS reset_xcheck:' "$log" && ! grep -q '^FAIL reset_xcheck:' "$log"; then
    grep '^PASS reset_xcheck:' "$log"
    passed=$((passed + 1))
  else
    if grep -q '^FAIL reset_xcheck:' "$log"; then
      grep '^FAIL reset_xcheck:' "$log"
    else
      echo "FAIL reset_xcheck: the simulation ended with status $status and no result, see $log"
      tail -n 20 "$log"
    fi
    failed=$((failed + 1))
  fi
  echo "=== start $start: $((SECONDS - begin)) s, log $log"
done

echo "reset_xcheck: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
