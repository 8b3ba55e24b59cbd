#!/usr/bin/env bash
# The crossing budget check must fail on a budget that no layout can meet and on a port delay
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

# Constraints of the endpoint beside their clock constraints, which they source from their own folder
constraints() {
  local name=$1
  mkdir -p "$build/$name.constraints"
  cp constraints/phu_clock.sdc "$build/$name.constraints/"
  echo "$build/$name.constraints/phu_endpoint.func.sdc"
}

# One run of the check at SS with the endpoint's constraints from a file; its log is BUILD/NAME.log
run_check() {
  local name=$1
  local budgets=$2
  env BUDGETS_phu_endpoint="$budgets" \
    OUT_phu_slice=$inputs/phu_slice OUT_phu_endpoint=$inputs/phu_endpoint OUT_eyre_phu=$inputs/eyre_phu \
    make -s flat-check CHECK=crossing_budgets CORNER=SS MODE=func FLAT_DIR="$build/$name" > "$build/$name.log" 2>&1
}

# Name, the endpoint's constraints, and the line that the check's log must hold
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

# Slack of slice 0's records at the endpoint's input in a log
records='phu_endpoint/rec0_slice_valid,rec0_slice_data\*/input/setup/func/SS'
records_slack() {
  grep -m 1 "^[A-Z]* crossing_budgets/$records:" "$1" | sed -n 's/.* slack \(-*[0-9.]*\) ps at .*/\1/p'
}

failed=0

# The placed levels have no clock tree and miss most budgets by far, so the records' slack with
# the committed budgets is taken first
run_check committed constraints/phu_endpoint.func.sdc
committed=$(records_slack "$build/committed.log")
if [ -z "$committed" ]; then
  echo "FAIL crossing_budgets_bad: the committed budgets give no records' slack, see $build/committed.log"
  failed=1
fi

# Slice 0's records may reach the endpoint 700 ps after its reference, which leaves its registers
# less than nothing of the 693 ps: the slack must fall by 700 ps less the committed budget
latest=$(sed -n 's/^set record_latest {\([0-9]*\) .*}$/\1/p' constraints/phu_endpoint.func.sdc)
impossible=$(constraints impossible)
sed 's/^set record_latest {[0-9]* /set record_latest {700 /' constraints/phu_endpoint.func.sdc > "$impossible"
if [ -z "$latest" ] || ! grep -q '^set record_latest {700 ' "$impossible"; then
  echo "FAIL crossing_budgets_bad: the records' budget was not found in constraints/phu_endpoint.func.sdc"
  failed=1
elif expect impossible "$impossible" \
    "^FAIL crossing_budgets/$records: .*(budget 700.0 ps)"; then
  cut=$(records_slack "$build/impossible.log")
  if ! awk -v before="$committed" -v after="$cut" -v by=$((700 - latest)) \
      'BEGIN { exit !(before != "" && (before - after - by) ^ 2 < 0.04) }'; then
    echo "FAIL crossing_budgets_bad: the records' slack went from $committed to $cut ps, not down by $((700 - latest)) ps"
    failed=1
  fi
else
  failed=1
fi

# A delay without its value
unread=$(constraints unread)
sed 's/-max \[lindex $record_latest $slice\]/-max/' constraints/phu_endpoint.func.sdc > "$unread"
expect unread "$unread" \
  '^FAIL crossing_budgets/budgets: .*unread.constraints/phu_endpoint.func.sdc: set_input_delay on .* has 0 delays' || failed=1
exit $failed
