#!/usr/bin/env bash
# The coverage check must fail on too few runs, a failing run and broken or missing coverage data
set -uo pipefail
cd "$(dirname "$0")/../.."

build=${1:-build/tests/coverage}
model=${2:-build/coverage/model}
rm -rf "$build"
mkdir -p "$build/data"
failed=0

expect_fail() {
  local name=$1
  local line=$2
  shift 2
  "$@" > "$build/$name.log" 2>&1
  local status=$?
  if [ "$status" -ne 0 ] && grep -q -e "$line" "$build/$name.log"; then
    echo "PASS coverage_bad: $name failed as it must"
    grep -e "$line" "$build/$name.log" | head -n 2
  else
    echo "FAIL coverage_bad: $name did not fail with '$line' (exit status $status), see $build/$name.log"
    failed=1
  fi
}

report() {
  python3 scripts/coverage_report.py --rtl rtl/*/*.v --model "$model" "$@"
}

# The check on the bench as it is, whose data the cases below break
if scripts/coverage.sh --build "$build/good" --model "$model" > "$build/good.log" 2>&1; then
  echo "PASS coverage_bad: the bench as it is passes"
else
  echo "FAIL coverage_bad: the bench as it is did not pass, see $build/good.log"
  exit 1
fi
good=("$build"/good/runs/*.dat)

# Too few runs and a run that fails
expect_fail one_run '^phu_endpoint .*FAIL (under 90%)' \
  scripts/coverage.sh --build "$build/one_run" --model "$model" --run '+test=latency'
expect_fail failing_run '^FAIL coverage: run test=unknown ' \
  scripts/coverage.sh --build "$build/failing_run" --model "$model" --run '+test=unknown'

# Broken data
sed '5s/ [0-9]*$/ x/' "${good[0]}" > "$build/data/garbled.dat"
expect_fail garbled 'unparsable line' report "${good[@]:1}" "$build/data/garbled.dat"

: > "$build/data/empty.dat"
expect_fail empty 'not a coverage file' report "${good[@]:1}" "$build/data/empty.dat"

expect_fail missing 'No such file' report "${good[@]:1}" "$build/data/missing.dat"

for file in "${good[@]}"; do
  grep -a -v 'rtl/endpoint/' "$file" > "$build/data/no_endpoint_$(basename "$file")"
done
expect_fail no_endpoint '^phu_endpoint .*FAIL (no data)' report "$build"/data/no_endpoint_*.dat

mkdir -p "$build/no_model"
expect_fail no_model "no coverage points in the model's sources" \
  python3 scripts/coverage_report.py --rtl rtl/*/*.v --model "$build/no_model" "${good[@]}"

exit "$failed"
