#!/usr/bin/env bash
# The scan shift test must fail on a chain that is cut or that skips a flop
#
#   BUILD=build SIMULATOR="..." tests/cases/scan_broken_chain.sh [LEVEL [NETLIST CHAIN_REPORT RUN_DIR]]
set -uo pipefail
cd "$(dirname "$0")/../.."

level=${1:-phu_endpoint}
build=${BUILD:-build}
netlist=${2:-$build/$level/scan_netlist.v}
report=${3:-$build/$level/scan_chains.rpt}
run=${4:-$build/tests/scan_broken_chain_$level}
chain=1
mkdir -p "$run"

failures=0
for mode in cut skip; do
  bad=$run/$mode.v
  if ! python3 tests/cases/scan_break_chain.py "$netlist" "$chain" "$mode" "$bad"; then
    echo "FAIL scan_broken_chain $mode: the bad netlist was not written"
    failures=$((failures + 1))
    continue
  fi
  scripts/scan_shift_sim.sh "$level" "$bad" "$report" "$run/$mode" > "$run/$mode.txt" 2>&1
  status=$?
  # Only the broken chain may fail, and the others must still pass
  others=$(grep -c '^PASS chain' "$run/$mode.txt")
  chains=$(awk '$1 ~ /^[0-9]+$/' "$report" | wc -l)
  if [ "$status" -ne 0 ] && grep -q "^FAIL chain $chain:" "$run/$mode.txt" && [ "$others" -eq $((chains - 1)) ]; then
    echo "PASS scan_broken_chain $mode: the test failed as it must"
    grep "^FAIL chain" "$run/$mode.txt"
  else
    echo "FAIL scan_broken_chain $mode: exit status $status, see $run/$mode.txt"
    failures=$((failures + 1))
  fi
done
exit $((failures ? 1 : 0))
