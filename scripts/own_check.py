#!/usr/bin/env python3
# An own check in CI, whose misses pass only where signoff/pending lists the item at no worse a figure
#
#   scripts/own_check.py [--pending FILE] KEY SCOPE COMMAND...

import argparse
import re
import subprocess
import sys
from collections import namedtuple

# A row whose item ends in one of these is left to the run of that scope, unless this run
# prints the item too (the unit's run prints every level's)
SCOPES = ("phu_slice", "phu_endpoint", "eyre_phu", "unit")

NUMBER = r"-?\d+(?:\.\d+)?"
ITEM = re.compile(rf"(PASS|FAIL) (\S+) ({NUMBER}) (\S+) \((at least|at most|under) ({NUMBER})\): ")
VERDICT = re.compile(r"[A-Z][A-Z ]* (?:PASS|FAIL (\d+) items)")
# Key, item, figure and unit, then the reason
ROW = re.compile(rf"(\S+)\s+(\S+)\s+({NUMBER})\s+([^\s:,;]+)[:,;]?(?:\s|$)")

Item = namedtuple("Item", "passed name figure unit bound limit")
Row = namedtuple("Row", "line name figure unit")


def meets(figure, bound, limit):
    if bound == "at least":
        return float(figure) >= float(limit)
    if bound == "at most":
        return float(figure) <= float(limit)
    return float(figure) < float(limit)


def no_worse(item, row):
    if item.bound == "at least":
        return float(item.figure) >= float(row.figure)
    return float(item.figure) <= float(row.figure)


def read_output(lines, status, problems):
    items = []
    verdicts = []
    for line in lines:
        if line.startswith(("PASS ", "FAIL ")):
            match = ITEM.match(line)
            if not match:
                problems.append(f"cannot read the line '{line}'")
                continue
            item = Item(match.group(1) == "PASS", *match.groups()[1:])
            if item.passed != meets(item.figure, item.bound, item.limit):
                problems.append(f"{item.name} {'passes' if item.passed else 'fails'} at {item.figure} {item.unit}, "
                                f"against {item.bound} {item.limit}")
            items.append(item)
        elif VERDICT.fullmatch(line):
            verdicts.append(VERDICT.fullmatch(line))

    failed = sum(not item.passed for item in items)
    if not items:
        problems.append("the check printed no items")
    if len(verdicts) != 1:
        problems.append("no verdict line, so the check ended early" if not verdicts else "more than one verdict line")
    else:
        counted = int(verdicts[0].group(1) or 0)
        if counted != failed:
            problems.append(f"the verdict counts {counted} failed items and the check printed {failed}")
        if (status == 0) != (counted == 0):
            problems.append(f"exit status {status} with the verdict '{verdicts[0].group(0)}'")
    return items


def read_rows(path, key, problems):
    rows = []
    try:
        with open(path) as file:
            lines = file.read().splitlines()
    except OSError as error:
        problems.append(f"cannot read {path}: {error.strerror}")
        return rows
    for number, line in enumerate(lines, 1):
        if line.split(None, 1)[:1] != [key]:
            continue
        match = ROW.match(line)
        if not match:
            problems.append(f"{path} line {number}: the row names no item, figure and unit after its key")
            continue
        rows.append(Row(number, *match.groups()[1:]))
    return rows


def elsewhere(row, scope, items):
    suffix = row.name.rsplit("/", 1)[-1]
    return "/" in row.name and suffix in SCOPES and suffix != scope and row.name not in {item.name for item in items}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--pending", default="signoff/pending")
    parser.add_argument("key")
    parser.add_argument("scope")
    parser.add_argument("command", nargs=argparse.REMAINDER)
    args = parser.parse_args()
    if not args.command:
        parser.error("no command to run")
    where = f"{args.pending} line"

    try:
        run = subprocess.Popen(args.command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                               errors="replace")
    except OSError as error:
        print(f"FAIL own check {args.key}: cannot run {args.command[0]}: {error.strerror}")
        return 1
    lines = []
    for line in run.stdout:
        sys.stdout.write(line)
        sys.stdout.flush()
        lines.append(line.rstrip("\n"))
    status = run.wait()

    problems = []
    items = read_output(lines, status, problems)
    rows = [row for row in read_rows(args.pending, args.key, problems) if not elsewhere(row, args.scope, items)]

    listed = {}
    for row in rows:
        printed = [item for item in items if item.name == row.name]
        if row.name in listed:
            problems.append(f"{where} {row.line}: {row.name} is listed again (line {listed[row.name].line})")
        elif not printed:
            problems.append(f"{where} {row.line}: the row lists {row.name}, which this run does not print")
        elif any(item.unit != row.unit for item in printed):
            problems.append(f"{where} {row.line}: the row gives {row.name} in {row.unit}, the check in {printed[0].unit}")
        elif all(item.passed for item in printed):
            problems.append(f"{where} {row.line}: {row.name} passes, so the row excuses nothing and must go")
        listed.setdefault(row.name, row)

    misses = 0
    opened = 0
    for item in items:
        if item.passed:
            continue
        row = listed.get(item.name)
        if row and row.unit == item.unit and no_worse(item, row):
            opened += 1
            print(f"open: {item.name} {item.figure} {item.unit}, listed at {row.figure} {row.unit} ({where} {row.line})")
        elif row:
            misses += 1
            print(f"miss: {item.name} {item.figure} {item.unit}, worse than the {row.figure} {row.unit} listed "
                  f"({where} {row.line})")
        else:
            misses += 1
            print(f"miss: {item.name} {item.figure} {item.unit}, not listed under {args.key}")
    for problem in problems:
        print(f"FAIL own check {args.key}: {problem}")

    passed = not misses and not problems
    print(f"own check {args.key} at {args.scope}: {'pass' if passed else 'FAIL'}, {len(items)} items, "
          f"{opened} open, {misses} missed, {len(problems)} problems")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
