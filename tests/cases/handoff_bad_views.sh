#!/usr/bin/env bash
# The hand-off read-backs must fail on a broken view. Each case breaks one
# view in a copy of the endpoint's hand-off, or brings a small GDS of its own.
set -uo pipefail
cd "$(dirname "$0")/../.."

source_dir=${1:-build/handoff}
build=${2:-build/tests/handoff_bad}
level=phu_endpoint
views="$level.lef ${level}_slow.lib ${level}_typical.lib ${level}_fast.lib $level.v ${level}_physical.v $level.spef $level.func.sdc"
for view in $views; do
  if [ ! -s "$source_dir/$level/$view" ]; then
    echo "FAIL handoff_bad: no $source_dir/$level/$view, run make handoff first"
    exit 1
  fi
done
rm -rf "$build"
mkdir -p "$build"

# A hand-off folder whose views link to the good ones; the case then
# replaces the view it breaks with a file of its own
make_case() {
  local name=$1
  mkdir -p "$build/$name/$level"
  for view in $views; do
    ln -s "$(realpath "$source_dir/$level/$view")" "$build/$name/$level/$view"
  done
}

own_copy() {
  local name=$1
  local view=$2
  rm "$build/$name/$level/$view"
  cp "$source_dir/$level/$view" "$build/$name/$level/$view"
}

# Name, check, the line that the verdicts must hold, and the level
expect() {
  local name=$1
  local check=$2
  local line=$3
  local checked=${4:-$level}
  make --no-print-directory handoff-check HANDOFF="$build/$name" LEVEL="$checked" CHECK="$check" \
    LAYOUT_THREADS=4 > "$build/$name.$check.log" 2>&1
  local verdicts="$build/$name/checks/${checked}_$check.txt"
  if [ ! -e "$verdicts" ] || ! grep -q -- "$line" "$verdicts"; then
    echo "FAIL handoff_bad: $name has no line '$line' after the $check read-back, see $build/$name.$check.log"
    return 1
  fi
  echo "PASS handoff_bad: $name: $(grep -m1 -- "$line" "$verdicts")"
}

failed=0

# The good views pass, so that each failure below comes from its break
make_case good
expect good fast "^PASS $level/${level}_fast.lib: " || failed=1
expect good timing "^PASS $level/$level.spef: " || failed=1

# A timing model cut off halfway
make_case truncated_model
own_copy truncated_model ${level}_fast.lib
size=$(stat -c %s "$build/truncated_model/$level/${level}_fast.lib")
truncate -s $((size / 2)) "$build/truncated_model/$level/${level}_fast.lib"
expect truncated_model fast "^FAIL $level/${level}_fast.lib: " || failed=1

# A fast model that carries the slow delays, as one written beside the slow
# libraries would. It reads back on its own, and the manifest fails it.
make_case slow_delays
own_copy slow_delays ${level}_fast.lib
sed "s/library (${level}_slow)/library (${level}_fast)/" "$source_dir/$level/${level}_slow.lib" \
  > "$build/slow_delays/$level/${level}_fast.lib"
for corner in slow typical fast; do
  expect slow_delays $corner "^PASS $level/${level}_$corner.lib: " || failed=1
done
python3 scripts/handoff_manifest.py --handoff "$build/slow_delays" --build "$build/slow_delays" --levels $level \
  --corners "slow typical fast" --extraction rcx_patterns --commit test --run test > "$build/slow_delays.manifest.log" 2>&1
status=$?
line="FAIL  $level/${level}_fast.lib .* is not above"
if [ $status -eq 0 ] || ! grep -q -- "$line" "$build/slow_delays.manifest.log"; then
  echo "FAIL handoff_bad: slow_delays passed the manifest (status $status), see $build/slow_delays.manifest.log"
  failed=1
else
  echo "PASS handoff_bad: slow_delays: $(grep -m1 -- "$line" "$build/slow_delays.manifest.log")"
fi

# An abstract without one of its signal pins
make_case missing_pin
own_copy missing_pin $level.lef
python3 - "$build/missing_pin/$level/$level.lef" <<'PY' || failed=1
import re, sys
path = sys.argv[1]
text = open(path).read()
match = re.search(r"\n  PIN (\S+)\n.*?\n  END \1\n", text, re.DOTALL)
if not match or match.group(1) in ("VDD", "VSS"):
    sys.exit("no signal pin first in the abstract")
open(path, "w").write(text[:match.start()] + text[match.end() - 1:])
PY
expect missing_pin slow "^FAIL $level/$level.lef: 1 pins of the timing model missing" || failed=1

# Fill and tap cells in the netlist that should have none
make_case netlist_with_fill
rm "$build/netlist_with_fill/$level/$level.v"
ln -s "$(realpath "$source_dir/$level/${level}_physical.v")" "$build/netlist_with_fill/$level/$level.v"
expect netlist_with_fill timing "^FAIL $level/$level.v: [0-9]* fill, decap or tap cells" || failed=1

# Parasitics without the first net of the file
make_case missing_net
own_copy missing_net $level.spef
python3 - "$build/missing_net/$level/$level.spef" <<'PY' || failed=1
import sys
path = sys.argv[1]
text = open(path).read()
start = text.find("\n*D_NET ")
end = text.find("\n*END\n", start)
if start < 0 or end < 0:
    sys.exit("no net in the parasitics")
open(path, "w").write(text[:start] + text[end + len("\n*END"):])
PY
expect missing_net timing "^FAIL $level/$level.spef: 1 loaded nets without parasitics" || failed=1

# Functional constraints without their clock
make_case no_clock
own_copy no_clock $level.func.sdc
sed -i '/^create_clock /d' "$build/no_clock/$level/$level.func.sdc"
expect no_clock timing "^FAIL $level/$level.func.sdc: [0-9]* warnings on reading" || failed=1

# A GDS of the top without the partitions, and one of the endpoint that
# falls short of its outline
python3 - "$build" <<'PY' || failed=1
import os
import sys

import klayout.db as db

build = sys.argv[1]
for level, width, height in (("eyre_phu", 379.728, 605.88), ("phu_endpoint", 5.0, 5.0)):
    layout = db.Layout()
    layout.dbu = 0.00025
    top = layout.create_cell(level)
    top.shapes(layout.layer(1, 0)).insert(db.DBox(0, 0, width, height))
    folder = f"{build}/gds_{level}/{level}"
    os.makedirs(folder, exist_ok=True)
    layout.write(f"{folder}/{level}.gds")
PY
printf 'MACRO eyre_phu\n  SIZE 379.728 BY 605.88 ;\nEND eyre_phu\n' > "$build/gds_eyre_phu/eyre_phu/eyre_phu.lef"
ln -s "$(realpath "$source_dir/$level/$level.lef")" "$build/gds_$level/$level/$level.lef"
expect gds_eyre_phu gds "^FAIL eyre_phu/eyre_phu.gds: no cell phu_slice" eyre_phu || failed=1
expect gds_$level gds "^FAIL $level/$level.gds: extent" || failed=1

exit $failed
