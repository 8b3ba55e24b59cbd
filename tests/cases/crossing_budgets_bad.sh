#!/usr/bin/env bash
# The crossing budget check must fail on a budget that no layout can meet and on a budget line
# that it can't read. The inputs are the placed levels with estimated parasitics.
set -uo pipefail
cd "$(dirname "$0")/../.."

build=${1:-build/flat/tests}
results=${BUILD:-build}
flat=${FLAT_DIR:-build/flat}
inputs=$flat/test_inputs
mkdir -p "$build"
if ! make -s flat-test-inputs BUILD="$results" FLAT_DIR="$flat" > "$build/inputs.log" 2>&1; then
  echo "FAIL crossing_budgets_bad: no test inputs from the placed levels, see $build/inputs.log"
  exit 1
fi

# One run of the check at SS with the endpoint's budgets from a file; its log is BUILD/NAME.log
run_check() {
  local name=$1
  local budgets=$2
  env BUDGETS_phu_endpoint="$budgets" \
    OUT_phu_slice=$inputs/phu_slice OUT_phu_endpoint=$inputs/phu_endpoint OUT_eyre_phu=$inputs/eyre_phu \
    make -s flat-check CHECK=crossing_budgets CORNER=SS MODE=func FLAT_DIR="$build/$name" > "$build/$name.log" 2>&1
}

# Name, the endpoint's budget file, and the line that the check's log must hold
expect() {
  local name=$1
  local budgets=$2
  local line=$3
  run_check "$name" "$budgets"
  local status=$?
  if ! grep -q "$line" "$build/$name.log"; then
    echo "FAIL crossing_budgets_bad: $name has no line '$line' (exit status $status), see $build/$name.log"
    return 1
  fi
  if [ $status -eq 0 ]; then
    echo "FAIL crossing_budgets_bad: $name passed, see $build/$name.log"
    return 1
  fi
  echo "PASS crossing_budgets_bad: $name"
  grep -m 1 "$line" "$build/$name.log"
}

# Slack of the records' input setup in a log
records_slack() {
  grep -m 1 '^[A-Z]* crossing_budgets/phu_endpoint/rec\*_slice_\*/input/setup/func/SS:' "$1" \
    | sed -n 's/.* slack \(-*[0-9.]*\) ps at .*/\1/p'
}

failed=0

# The placed levels have no clock tree and miss most budgets by far, so the records' slack with
# the committed budgets is taken first: the impossible budget must cut it by exactly 163 ps.
run_check committed signoff/phu_endpoint.toml
committed=$(records_slack "$build/committed.log")
if [ -z "$committed" ]; then
  echo "FAIL crossing_budgets_bad: the committed budgets give no records' slack, see $build/committed.log"
  failed=1
fi

# Records may reach the endpoint 700 ps after its clock, which leaves its registers less than
# nothing of the 693 ps
impossible=$build/impossible.toml
sed 's/^input_ns = \[-0.008, 0.537\]$/input_ns = [-0.008, 0.700]/' signoff/phu_endpoint.toml > "$impossible"
if ! grep -q '0.700' "$impossible"; then
  echo "FAIL crossing_budgets_bad: the records' budget was not found in signoff/phu_endpoint.toml"
  failed=1
elif expect impossible "$impossible" \
    '^FAIL crossing_budgets/phu_endpoint/rec\*_slice_\*/input/setup/func/SS: .*(budget 700.0 ps)'; then
  cut=$(records_slack "$build/impossible.log")
  if ! awk -v before="$committed" -v after="$cut" 'BEGIN { exit !(before != "" && (before - after - 163) ^ 2 < 0.04) }'; then
    echo "FAIL crossing_budgets_bad: the records' slack went from $committed to $cut ps, not down by 163 ps"
    failed=1
  fi
else
  failed=1
fi

# The same budget cut short
unread=$build/unread.toml
sed 's/^input_ns = \[-0.008, 0.537\]$/input_ns = [-0.008, 0.537/' signoff/phu_endpoint.toml > "$unread"
expect unread "$unread" \
  '^FAIL crossing_budgets/budgets: .*unread.toml line [0-9]*: input_ns is no pair of numbers' || failed=1
exit $failed
