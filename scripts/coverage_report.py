#!/usr/bin/env python3
# Line and branch coverage of each level, from the coverage files of the bench runs
import argparse
import functools
import glob
import os
import re
import sys
from collections import defaultdict

THRESHOLD = 90.0
LEVELS = ["phu_slice", "phu_endpoint", "eyre_phu"]
FOLDERS = {"rtl/slice": "phu_slice", "rtl/endpoint": "phu_endpoint", "rtl/top": "eyre_phu"}
PARTITION_INSTANCES = {"phu_slice": re.compile(r"u_slice([0-9]+$|[0-9]*\*)"),
                       "phu_endpoint": re.compile(r"u_endpoint$")}
BENCH_SCOPE = "eyre_phu_tb.dut"

POINT = re.compile(r"^C '(.*)' (\d+)$")
MODEL_POINT = re.compile(r'__vlCoverInsert\(&\(vlSymsp->__Vcoverage\[(\d+)\]\), first, "([^"]*)", (\d+), (\d+), '
                         r'"[^"]*", "[^"]*", "([^"]*)", "([^"]*)"\)')
MODEL_COUNTER = re.compile(r"__Vcoverage\[(\d+)\]")


class DataError(Exception):
    pass


def read_points(path):
    try:
        with open(path, encoding="utf-8") as stream:
            text = stream.read().splitlines()
    except (OSError, UnicodeDecodeError) as error:
        raise DataError(f"{path}: {error}")
    if not text or not text[0].startswith("# SystemC::Coverage-"):
        raise DataError(f"{path}: not a coverage file (no header line)")

    points = []
    for number, line in enumerate(text[1:], start=2):
        if line.startswith("#"):
            continue
        match = POINT.match(line)
        if not match:
            raise DataError(f"{path}:{number}: unparsable line")
        fields = {}
        for item in match.group(1).split("\x01")[1:]:
            key, separator, value = item.partition("\x02")
            if not separator:
                raise DataError(f"{path}:{number}: a field without a value")
            fields[key] = value
        missing = [key for key in ("f", "l", "n", "t", "o", "h") if key not in fields]
        if missing:
            raise DataError(f"{path}:{number}: no {', '.join(missing)} in the point")
        if fields["t"] not in ("line", "branch"):
            raise DataError(f"{path}:{number}: a point of unknown type {fields['t']}")
        if not fields["l"].isdigit():
            raise DataError(f"{path}:{number}: line number {fields['l']}")
        points.append((fields, int(match.group(2))))
    if not points:
        raise DataError(f"{path}: no coverage points")
    return points


def level_of(path, hierarchy):
    folder = os.path.dirname(path)
    if folder in FOLDERS:
        return FOLDERS[folder]

    # Common modules count in the level of their instance. A coverage file gives the
    # point of several instances once, with a * where their paths differ.
    if not hierarchy.startswith(BENCH_SCOPE + "."):
        raise DataError(f"{path}: a point outside the design, at {hierarchy}")
    instance = hierarchy[len(BENCH_SCOPE) + 1:].split(".")[0]
    for level, pattern in PARTITION_INSTANCES.items():
        if pattern.match(instance):
            return level
    if "*" in instance:
        raise DataError(f"{path}: one point for instances in several levels, {hierarchy}")
    return "eyre_phu"


def statement_lines(text):
    lines = []
    for item in filter(None, text.split(",")):
        first, _, last = item.partition("-")
        if not (first.isdigit() and (last or first).isdigit()):
            raise DataError(f"statement lines {text}")
        lines.extend(range(int(first), int(last or first) + 1))
    return lines


@functools.cache
def read_source(path):
    with open(path, encoding="utf-8") as stream:
        return stream.read().splitlines()


def function_bodies(path):
    bodies = []
    start = None
    for number, text in enumerate(read_source(path), start=1):
        code = text.split("//")[0]
        if re.search(r"\bendfunction\b", code) and start:
            bodies.append((start[0], number, start[1]))
            start = None
        elif re.search(r"\bfunction\b", code):
            name = re.findall(r"(\w+)\s*[;(]", code)
            start = (number, name[0] if name else "?")
    return bodies


# Points whose counter the model's code never touches, since the code was folded while it was built
def folded_points(model):
    inserted = defaultdict(set)
    counted = set()
    for path in glob.glob(os.path.join(model, "*.cpp")):
        with open(path, encoding="utf-8") as stream:
            text = stream.read()
        for match in MODEL_POINT.finditer(text):
            index, source, line, column, comment, statements = match.groups()
            inserted[(source, int(line), column, comment, statements)].add(index)
        text = MODEL_POINT.sub("", text)
        counted.update(MODEL_COUNTER.findall(text))
    if not inserted:
        raise DataError(f"{model}: no coverage points in the model's sources")
    return {key for key, indices in inserted.items() if not indices & counted}


def main():
    parser = argparse.ArgumentParser(description="Line and branch coverage of each level")
    parser.add_argument("--rtl", nargs="+", required=True,
                        help="the design's RTL files; points of other files are not counted")
    parser.add_argument("--model", required=True, help="the folder of the model's C++ sources")
    parser.add_argument("--uncovered", help="write the uncovered lines and branches here")
    parser.add_argument("data", nargs="+", help="coverage files of the runs")
    options = parser.parse_args()

    rtl_files = set(options.rtl)

    # Points of every run, one for all instances of a module within a level
    counts = defaultdict(int)
    try:
        folded = folded_points(options.model)
        for path in options.data:
            for fields, count in read_points(path):
                if fields["f"] not in rtl_files:
                    continue
                key = (level_of(fields["f"], fields["h"]), fields["f"], int(fields["l"]), fields["n"],
                       fields["t"], fields["o"], fields.get("S", ""))
                counts[key] += count
    except DataError as error:
        print(f"FAIL coverage: {error}")
        return 1

    # Constant functions run only while the model is built, so their points are left out
    constant = defaultdict(set)
    for key in list(counts):
        level, path, line, column, _, comment, statements = key
        if (path, line, column, comment, statements) not in folded:
            continue
        for first, last, name in function_bodies(path):
            if first <= line <= last:
                constant[level].add(f"{os.path.basename(path)[:-2]}.{name}")
                del counts[key]
                break

    # Lines and branches of each level
    lines = {level: defaultdict(bool) for level in LEVELS}
    branches = {level: {} for level in LEVELS}
    try:
        for key, count in counts.items():
            level, path, line, _, kind, comment, statements = key
            for number in statement_lines(statements) or ([line] if kind == "line" and comment != "case" else []):
                lines[level][(path, number)] |= count > 0
            if kind == "branch" or comment == "case":
                branches[level][key] = count > 0
    except DataError as error:
        print(f"FAIL coverage: {error}")
        return 1

    # Every file with procedural code must show up in the data
    seen = {key[1] for key in counts}
    silent = [path for path in sorted(rtl_files)
              if path not in seen and re.search(r"\balways\b", "\n".join(read_source(path)))]

    failed = False
    print(f"{'level':<14}{'lines':>15}{'':>9}{'branches':>15}{'':>9}  result")
    for level in LEVELS:
        line_total = len(lines[level])
        line_hit = sum(lines[level].values())
        branch_total = len(branches[level])
        branch_hit = sum(branches[level].values())
        if line_total == 0 or branch_total == 0:
            result = "FAIL (no data)"
            failed = True
            line_share = branch_share = 0.0
        else:
            line_share = 100.0 * line_hit / line_total
            branch_share = 100.0 * branch_hit / branch_total
            passed = line_share >= THRESHOLD and branch_share >= THRESHOLD
            result = "pass" if passed else f"FAIL (under {THRESHOLD:.0f}%)"
            failed |= not passed
        print(f"{level:<14}{line_hit:>8}/{line_total:<6}{line_share:>6.1f}%  "
              f"{branch_hit:>8}/{branch_total:<6}{branch_share:>6.1f}%  {result}")

    for path in silent:
        print(f"FAIL coverage: {path} has procedural code but no coverage point")
        failed = True

    print()
    for level in LEVELS:
        if constant[level]:
            print(f"not counted in {level}, constant functions: {', '.join(sorted(constant[level]))}")

    # Uncovered lines and branches
    report = []
    for level in LEVELS:
        for path, number in sorted(key for key, hit in lines[level].items() if not hit):
            report.append(f"{level} {path}:{number} line: {read_source(path)[number - 1].strip()}")
        for key in sorted(key for key, hit in branches[level].items() if not hit):
            _, path, number, column, _, comment, _ = key
            text = read_source(path)[number - 1].strip()
            report.append(f"{level} {path}:{number}:{column} branch {comment}: {text}")
    print(f"uncovered lines and branches: {len(report)}")
    print("".join(f"  {line}\n" for line in report), end="")
    if options.uncovered:
        with open(options.uncovered, "w", encoding="utf-8") as stream:
            stream.write("".join(line + "\n" for line in report))

    print(f"coverage: {'FAIL' if failed else 'PASS'}, {THRESHOLD:.0f}% of lines and branches at every level")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
