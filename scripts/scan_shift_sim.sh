#!/usr/bin/env bash
# Scan shift test of one level's stitched netlist
#
#   SIMULATOR="..." scripts/scan_shift_sim.sh LEVEL NETLIST CHAIN_REPORT RUN_DIR [PARTITION_NETLIST ...]
#
# SIMULATOR is the simulator's command line from the tools' make include,
# ending in the option that reads an argument file. At the top the
# partitions' netlists are read as well, and only the top's own chains are
# shifted.
set -uo pipefail
cd "$(dirname "$0")/.."

if [ $# -lt 4 ]; then
  echo "usage: SIMULATOR=... $0 LEVEL NETLIST CHAIN_REPORT RUN_DIR [PARTITION_NETLIST ...]"
  exit 2
fi
level=$1
netlist=$2
report=$3
run=$4
shift 4
partitions=("$@")

fail() {
  echo "FAIL scan shift $level: $*"
  exit 1
}

[ -n "${SIMULATOR:-}" ] || fail "no simulator given"
[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set"
[ -s "$netlist" ] || fail "no netlist at $netlist"
[ -s "$report" ] || fail "no chain report at $report"
for partition in "${partitions[@]}"; do
  [ -s "$partition" ] || fail "no partition netlist at $partition"
done
models=$FLOW_HOME/platforms/asap7/verilog/stdcell
mkdir -p "$run"

# Cell models for every Vt. The kit has them for RVT only, and the other
# flavours have the same function under other names.
cells=$run/cells.v
: > "$cells"
for model in "$models"/asap7sc7p5t_*_RVT_*.v; do
  for vt in R L SL; do
    sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$vt/g" "$model" >> "$cells"
  done
done

# Chains from the report and counts from the netlist
width=$(sed -n 's/^ *input \[\([0-9]*\):0\] scan_in;.*/\1/p' "$netlist")
[ -n "$width" ] || fail "no scan_in port in $netlist"
flops=$(grep -cE '^ *(SDF|DFF|DHL|DLL|ASYNC_DFF)[A-Za-z0-9]*_ASAP7_75t_[A-Z]+ ' "$netlist")
ports=$(awk '$1 ~ /^[0-9]+$/ {print $1}' "$report" | paste -sd, -)
lengths=$(awk '$1 ~ /^[0-9]+$/ {print $4}' "$report" | paste -sd, -)
chains=$(awk '$1 ~ /^[0-9]+$/' "$report" | wc -l)
[ "$chains" -gt 0 ] || fail "no chain in $report"
cat > "$run/scan_chains.svh" <<EOF
\`define SCAN_LEVEL $level
localparam int SCAN_WIDTH = $((width + 1));
localparam int SCAN_FLOPS = $flops;
localparam int CHAINS = $chains;
localparam int CHAIN_PORT [CHAINS] = '{$ports};
localparam int CHAIN_LENGTH [CHAINS] = '{$lengths};
EOF

{
  echo "+incdir+$run"
  echo "$cells"
  ls tb/macros/*.v
  for partition in "${partitions[@]}"; do
    echo "$partition"
  done
  echo "$netlist"
  echo tests/scan_shift_tb.sv
} > "$run/scan_shift.f"

log=$run/scan_shift.log
start=$(date +%s)
$SIMULATOR "$run/scan_shift.f" > "$log" 2>&1
status=$?
seconds=$(( $(date +%s) - start ))

passed=$(grep -c '^PASS chain' "$log")
quiet=$(grep -c '^PASS quiet' "$log")
grep -E '(^| )(PASS|FAIL) (chain|quiet)|^scan shift' "$log" | sed 's/^.*\(PASS\|FAIL\) \(chain\|quiet\)/\1 \2/'
if [ "$status" -eq 0 ] && [ "$passed" -eq "$chains" ] && [ "$quiet" -eq 1 ] && ! grep -q 'FAIL chain' "$log"; then
  echo "PASS scan shift $level: $chains chains, $flops flops, $seconds s"
  exit 0
fi
fail "exit status $status, $passed of $chains chains passed, outputs quiet $quiet, see $log"
