#!/usr/bin/env python3
"""Copy of a netlist with the scan input of one chain flop tied low."""

import re
import sys


def main():
    if len(sys.argv) != 6:
        sys.exit("usage: tie_scan_input.py NETLIST CHAINS CHAIN POSITION OUT")
    netlist, chains, chain, position, out = sys.argv[1:]
    name = None
    for line in open(chains):
        fields = line.rstrip("\n").split("\t")
        if fields[0] == "flop" and fields[1] == chain and fields[2] == position:
            name = fields[3]
    if name is None:
        sys.exit(f"tie_scan_input: chain {chain} has no flop at position {position}")

    text = open(netlist).read()
    start = text.find(f" \\{name} ")
    if start < 0:
        sys.exit(f"tie_scan_input: {name} is not in {netlist}")
    end = text.find(");", start)
    instance, count = re.subn(r"\.SI\([^)]*\)", ".SI(1'b0)", text[start:end])
    if count != 1:
        sys.exit(f"tie_scan_input: {name} has {count} scan inputs")
    open(out, "w").write(text[:start] + instance + text[end:])
    print(f"tie_scan_input: {name}, chain {chain} position {position}, scan input tied low in {out}")


if __name__ == "__main__":
    main()
