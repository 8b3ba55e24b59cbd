#!/usr/bin/env python3
"""Manifest of the hand-off views, with each view's source, checksum and read-back verdict."""
import argparse
import datetime
import hashlib
import json
import re
import sys
from pathlib import Path


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for chunk in iter(lambda: stream.read(1 << 24), b""):
            digest.update(chunk)
    return digest.hexdigest()


def stamp(path):
    return datetime.datetime.fromtimestamp(path.stat().st_mtime, datetime.timezone.utc).isoformat(timespec="seconds")


parser = argparse.ArgumentParser()
parser.add_argument("--handoff", required=True, type=Path)
parser.add_argument("--build", required=True, type=Path)
parser.add_argument("--levels", required=True)
parser.add_argument("--corners", required=True)
parser.add_argument("--extraction", required=True, help="name of the flow's one extraction corner")
parser.add_argument("--commit", required=True)
parser.add_argument("--run", required=True)
arguments = parser.parse_args()

# Verdict lines of every read-back, by view
verdicts = {}
for result in sorted((arguments.handoff / "checks").glob("*.txt")):
    for line in result.read_text().splitlines():
        word, _, rest = line.partition(" ")
        view, _, text = rest.partition(": ")
        if word in ("PASS", "FAIL"):
            verdicts.setdefault(view, []).append((word, text))

views = []
for level in arguments.levels.split():
    routed = arguments.build / level / "routed.odb"
    rows = [
        ("GDS", "", f"{level}.gds", arguments.build / level / "final.gds"),
        ("LEF abstract", "", f"{level}.lef", routed),
    ]
    rows += [("Liberty", corner, f"{level}_{corner}.lib", routed) for corner in arguments.corners.split()]
    rows += [
        ("Verilog netlist", "", f"{level}.v", routed),
        ("Verilog netlist with fill, decap and tap cells", "", f"{level}_physical.v", routed),
        ("SPEF", arguments.extraction, f"{level}.spef", arguments.build / level / "final.spef"),
        ("SDC", "func", f"{level}.func.sdc", routed),
        ("SDC", "shift", f"{level}.shift.sdc", routed),
    ]
    for kind, condition, name, source in rows:
        path = arguments.handoff / level / name
        entry = {"level": level, "view": kind, "file": f"{level}/{name}"}
        if condition:
            entry["corner" if kind != "SDC" else "mode"] = condition
        entry["source"] = str(source.resolve())
        entry["source_written"] = stamp(source) if source.exists() else None
        lines = verdicts.get(entry["file"], [])
        if not path.exists():
            lines = [("FAIL", "not written")] + lines
        elif not lines:
            lines = [("FAIL", "not read back")]
        else:
            entry["bytes"] = path.stat().st_size
            entry["sha256"] = sha256(path)
        entry["lines"] = list(dict.fromkeys(lines))
        views.append(entry)

# Each corner's timing model must be faster than the one before it. A model
# written beside the libraries of a slower corner carries the slower delays,
# and its setup slack then stays at the slower corner's.
by_file = {entry["file"]: entry for entry in views}
for level in arguments.levels.split():
    previous = None
    for corner in arguments.corners.split():
        entry = by_file[f"{level}/{level}_{corner}.lib"]
        slacks = [re.search(r"setup WNS (-?[0-9.]+) ps", text) for word, text in entry["lines"] if word == "PASS"]
        slack = next((float(match.group(1)) for match in slacks if match), None)
        if previous and slack is not None and slack <= previous[1]:
            entry["lines"].append(("FAIL", f"setup WNS {slack:.1f} ps at the {corner} corner is not above "
                                           f"{previous[1]:.1f} ps at the {previous[0]} corner"))
        if slack is not None:
            previous = (corner, slack)

for entry in views:
    lines = entry.pop("lines")
    entry["read_back"] = "FAIL" if any(word == "FAIL" for word, _ in lines) else "PASS"
    entry["read_back_detail"] = [f"{word} {text}" for word, text in lines]

failed = [entry for entry in views if entry["read_back"] == "FAIL"]
manifest = {
    "design": "eyre_phu",
    "commit": arguments.commit,
    "run": arguments.run,
    "build": str(arguments.build.resolve()),
    "written": datetime.datetime.now(datetime.timezone.utc).isoformat(timespec="seconds"),
    "verdict": "FAIL" if failed else "PASS",
    "views": views,
}
(arguments.handoff / "manifest.json").write_text(json.dumps(manifest, indent=2) + "\n")

for entry in views:
    condition = entry.get("corner") or entry.get("mode") or ""
    details = entry["read_back_detail"]
    shown = next((line for line in details if line.startswith("FAIL")), details[-1])
    print(f"{entry['read_back']:4}  {entry['file']:32} {condition:12} {shown.partition(' ')[2]}")
print(f"hand-off {manifest['verdict']}: {len(views) - len(failed)} of {len(views)} views read back, "
      f"commit {arguments.commit}, run {arguments.run}, manifest {arguments.handoff / 'manifest.json'}")
sys.exit(1 if failed else 0)
