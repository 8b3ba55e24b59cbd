#!/usr/bin/env bash
# Line and branch coverage of the top testbench at each level
set -uo pipefail
cd "$(dirname "$0")/.."

usage() {
  echo "usage: scripts/coverage.sh [--build DIR] [--model DIR] [--threads N] [--run 'PLUSARGS' ...]"
}

build=build/coverage
model=""
threads=4
runs=()
while [ $# -gt 0 ]; do
  case $1 in
    --build) build=$2; shift 2 ;;
    --model) model=$2; shift 2 ;;
    --threads) threads=$2; shift 2 ;;
    --run) runs+=("$2"); shift 2 ;;
    -h|--help) usage; exit 0 ;;
    *) usage; exit 2 ;;
  esac
done

fail() {
  echo "FAIL coverage: $1"
  exit 1
}

case $threads in
  ''|*[!0-9]*|0) fail "--threads takes a count, not $threads" ;;
esac

# Sources and runs of the bench as design.json gives them. The SRAM macros take
# the sign-off's models and the clock gate cell its function.
top=$(jq -er '.bench.top' design.json) || fail "no bench top in design.json"
period=$(jq -er '.clocks[0].period_ns' design.json) || fail "no clock period in design.json"
if [ ${#runs[@]} -eq 0 ]; then
  mapfile -t runs < <(jq -er '.bench.plusargs[]' design.json)
fi
[ ${#runs[@]} -gt 0 ] || fail "no bench runs in design.json"

# Files of a list in design.json, where every pattern must match a file
expand() {
  local patterns
  if ! patterns=$(jq -er "$1" design.json); then
    echo "FAIL coverage: no $1 in design.json" >&2
    return 1
  fi
  for pattern in $patterns; do
    for file in $pattern; do
      if [ ! -f "$file" ]; then
        echo "FAIL coverage: design.json names $pattern, which matches no file" >&2
        return 1
      fi
      echo "$file"
    done
  done
}

model=${model:-$build/model}
case $model in
  build/?*|/tmp/?*) ;;
  *) fail "the model's folder $model is not under build/ or /tmp" ;;
esac
mkdir -p "$build" "$(dirname "$model")"
rtl=($(expand '.files[]')) || exit 1
bench=($(expand '.bench.files[]')) || exit 1
printf '%s\n' "${rtl[@]}" tb/macros/*.v tests/models/ICGx1_ASAP7_75t_L.v "${bench[@]}" > "$model.f"

# Model, built again only when its sources or options change. We compile it
# without optimization, which halves the build and costs the runs a few seconds.
verilate=(verilator --binary --timing --coverage-line --threads 1 -j "$threads" --top-module "$top"
          -Wno-fatal -Wno-lint -Wno-style -Mdir "$model" -f "$model.f"
          -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0")
start=$SECONDS
{
  echo "${verilate[*]}"
  verilator --version
  xargs md5sum < "$model.f"
} > "$model.md5.new" || fail "the sources could not be read"
if [ -x "$model/V$top" ] && cmp -s "$model.md5.new" "$model.md5"; then
  rm "$model.md5.new"
  echo "model: unchanged, kept"
else
  rm -rf "$model" "$model.md5"
  if ! "${verilate[@]}" > "$model.log" 2>&1; then
    tail -n 20 "$model.log"
    fail "the model was not built, see $model.log"
  fi
  mv "$model.md5.new" "$model.md5"
  echo "model: built in $((SECONDS - start)) s"
fi

# Runs, as many at a time as threads. A run is named after its plusargs.
run_bench() {
  local name=$1
  shift
  timeout 300 "$model/V$top" "$@" "+period_ns=$period" "+verilator+coverage+file+$build/runs/$name.dat" \
    > "$build/runs/$name.log" 2>&1
  echo $? > "$build/runs/$name.status"
}

start=$SECONDS
rm -rf "$build/runs"
mkdir -p "$build/runs"
names=()
for plusargs in "${runs[@]}"; do
  name=$(echo $plusargs | sed 's/^+//; s/ +/,/g')
  names+=("$name")
  run_bench "$name" $plusargs &
  while [ "$(jobs -pr | wc -l)" -ge "$threads" ]; do
    wait -n
  done
done
wait

failed=0
data=()
for name in "${names[@]}"; do
  log=$build/runs/$name.log
  status=$(cat "$build/runs/$name.status" 2> /dev/null || echo none)
  if [ "$status" != 0 ] || ! grep -q '^BENCH PASS' "$log" || grep -q -e 'BENCH FAIL' -e '^%Error' "$log" \
      || [ ! -s "$build/runs/$name.dat" ]; then
    echo "FAIL coverage: run $name ended with status $status and no pass or no data, see $log"
    failed=1
  fi
  data+=("$build/runs/$name.dat")
done
echo "runs: ${#names[@]} in $((SECONDS - start)) s, $threads at a time"
[ "$failed" -eq 0 ] || exit 1

# Report of each level
python3 scripts/coverage_report.py --rtl "${rtl[@]}" --model "$model" --uncovered "$build/uncovered.txt" \
  "${data[@]}" > "$build/coverage.txt"
status=$?
cat "$build/coverage.txt"
exit "$status"
