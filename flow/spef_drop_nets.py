#!/usr/bin/env python3
"""Copy a SPEF file without the parasitics of the named nets.

Usage: spef_drop_nets.py IN.spef OUT.spef NET...

The timing ECO (flow/eco.tcl) reads its extracted routing from the copy, so that nets whose pins it changed keep
the estimate of their new pins instead of the wires that they had. Each net must have one *D_NET section in the
input; a name that matches none stops the script.
"""

import re
import sys


def spef_name(name):
    """A net name as the SPEF writer spells it: every character but letters, digits and '_' escaped."""
    return re.sub(r"([^A-Za-z0-9_])", r"\\\1", name)


def main():
    if len(sys.argv) < 4:
        sys.exit(__doc__.strip().splitlines()[2])
    source, target, names = sys.argv[1], sys.argv[2], sys.argv[3:]
    wanted = {spef_name(name): name for name in names}
    keys = dict(wanted)  # D_NET key to net name: the names themselves and their name-map indices
    dropped = set()
    skipping = False
    in_map = False
    with open(source) as inp, open(target, "w") as out:
        for line in inp:
            if line.startswith("*NAME_MAP"):
                in_map = True
            elif in_map and line.startswith("*") and not re.match(r"\*\d+\s", line):
                in_map = False
            if in_map:
                fields = line.split()
                if len(fields) == 2 and fields[1] in wanted:
                    keys[fields[0]] = wanted[fields[1]]
            elif line.startswith("*D_NET "):
                key = line.split()[1]
                if key in keys:
                    skipping = True
                    dropped.add(keys[key])
                    continue
            if skipping:
                if line.startswith("*END"):
                    skipping = False
                continue
            out.write(line)
    missing = [name for name in names if name not in dropped]
    if skipping:
        sys.exit("spef_drop_nets: the last *D_NET section left out has no *END")
    if missing:
        sys.exit("spef_drop_nets: no *D_NET section for " + ", ".join(missing))
    print(f"spef_drop_nets: {len(dropped)} nets left out of {target}")


if __name__ == "__main__":
    main()
