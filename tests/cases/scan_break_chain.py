"""Bad input for the scan shift test: one chain of a netlist broken at its middle flop.

    python3 tests/cases/scan_break_chain.py NETLIST CHAIN cut|skip OUT

cut ties the middle flop's SI low. skip feeds it from the flop two places
ahead, which leaves one flop out and the chain one shorter.
"""
import re
import sys

INSTANCE = re.compile(r"^\s*(\w+_ASAP7_75t_[A-Z]+)\s+(\\\S+ |\w+)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(\s*(\\\S+ |[^()]*?)\s*\)")

# Cells that pass the chain on between flops: the scan_en gates at its ends
# and the buffers and inverter pairs that repair puts on scan wires
PASSING = re.compile(r"^(AND2|BUF|HB|INV)")


def main():
    netlist, chain, mode, out = sys.argv[1], int(sys.argv[2]), sys.argv[3], sys.argv[4]
    if mode not in ("cut", "skip"):
        sys.exit(f"unknown mode {mode}")
    text = open(netlist).read()

    # Scan flops by the net on their SI, passing cells by their input nets
    by_input = {}
    passing = {}
    for match in INSTANCE.finditer(text):
        master = match.group(1)
        pins = {name: net.strip() for name, net in PIN.findall(match.group(3))}
        if master.startswith("SDF"):
            if "SI" not in pins or "QN" not in pins:
                sys.exit(f"flop {match.group(2)} without SI or QN")
            by_input.setdefault(pins["SI"], []).append((match, pins))
        elif PASSING.match(master) and "Y" in pins:
            for name, net in pins.items():
                if name != "Y":
                    passing.setdefault(net, []).append(pins["Y"])

    # The next scan input from a net, through passing cells
    def next_input(net):
        seen = {net}
        frontier = [net]
        for _ in range(8):
            found = [n for n in frontier if n in by_input]
            if found:
                if len(found) != 1 or len(by_input[found[0]]) != 1:
                    sys.exit(f"net {net} reaches several scan inputs")
                return found[0]
            frontier = [y for n in frontier for y in passing.get(n, ()) if y not in seen]
            seen.update(frontier)
        return None

    # The chain from its scan input
    order = []
    net = next_input(f"scan_in[{chain}]")
    while net is not None:
        order.append(by_input[net][0])
        net = next_input(order[-1][1]["QN"])
    if len(order) < 4:
        sys.exit(f"chain {chain} holds {len(order)} flops")

    middle = len(order) // 2
    match, pins = order[middle]
    new_input = "1'b0" if mode == "cut" else order[middle - 1][1]["SI"]
    statement = match.group(0)
    changed = re.sub(r"\.SI\(\s*" + re.escape(pins["SI"]) + r"\s*\)", lambda _: f".SI({new_input})", statement)
    if changed == statement:
        sys.exit("SI connection not found")
    with open(out, "w") as handle:
        handle.write(text[: match.start()] + changed + text[match.end():])
    print(f"chain {chain} of {len(order)} flops: {mode} at flop {middle}, {match.group(2).strip()}")


if __name__ == "__main__":
    main()
