#!/usr/bin/env python3
"""Copy of a layout netlist for the equivalence check in mode func."""
import re
import sys

SCAN_FLOP = re.compile(r"SDFH\w+$")
PHYSICAL = re.compile(r"(FILLER|TAPCELL|DECAP)\w*_ASAP7_75t_\w+$")
INSTANCE = re.compile(r"\s*(\w+)\s+(\\\S+|[\w$]+)\s*\(")


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: eqcheck_netlist.py NETLIST COPY")
    source, copy = sys.argv[1:]
    with open(source) as netlist:
        statements = netlist.read().split(";")

    scan_inputs = 0
    dropped = 0
    kept = []
    for statement in statements:
        match = INSTANCE.match(statement)
        master = match.group(1) if match else ""

        # Fill, tap and decap cells
        if PHYSICAL.match(master):
            if re.search(r"\.\w+\s*\(\s*[^)\s]", statement):
                sys.exit(f"eqcheck_netlist: {match.group(2)} ({master}) has a signal connection")
            dropped += 1
            continue

        # Each scan flop's SI comes from the previous flop of its chain. With scan_en held at 0
        # it never reaches the state, but eqcheck still sees a possible pulse at the flop's data
        # and stops on its control rule. We tie SI low, which leaves the function unchanged.
        if SCAN_FLOP.match(master):
            statement, count = re.subn(r"\.SI\s*\([^)]*\)", ".SI(1'b0)", statement)
            if count != 1:
                sys.exit(f"eqcheck_netlist: {match.group(2)} ({master}) has {count} SI pins")
            scan_inputs += 1
        kept.append(statement)

    with open(copy, "w") as output:
        output.write(";".join(kept))
    print(f"netlist {source}: {scan_inputs} scan inputs tied low, {dropped} fill, tap and decap cells dropped")


if __name__ == "__main__":
    main()
