#!/usr/bin/env python3
# Bad input for the routing check: the wiring of the first routed net dropped from a DEF
#
#   tests/cases/drop_first_route.py IN.def OUT.def

import sys

source, target = sys.argv[1:3]
dropped = None
skipping = False
in_nets = False
with open(source) as lines, open(target, "w") as out:
    for line in lines:
        if line.startswith("NETS "):
            in_nets = True
        elif line.startswith("END NETS"):
            in_nets = False
        if in_nets and dropped is None and line.lstrip().startswith("+ ROUTED"):
            dropped = True
            skipping = True
        if skipping:
            if line.rstrip().endswith(";"):
                out.write(" ;\n")
                skipping = False
            continue
        out.write(line)
if dropped is None:
    sys.exit(f"no routed net in {source}")
