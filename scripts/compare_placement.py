#!/usr/bin/env python3
# Placement dump comparison

import sys


def read_dump(path):
    cells = {}
    with open(path) as dump:
        for line in dump:
            name, x, y, orient, status = line.split()
            cells[name] = ((int(x), int(y)), orient, status)
    return cells


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: compare_placement.py FIRST.txt SECOND.txt")
    first = read_dump(sys.argv[1])
    second = read_dump(sys.argv[2])
    print(f"compare: {len(first)} and {len(second)} instances")

    # Count the instances present in one dump only
    only_first = sorted(set(first) - set(second))
    only_second = sorted(set(second) - set(first))

    # Count the instances moved or flipped
    moved = []
    flipped = []
    for name in sorted(set(first) & set(second)):
        if first[name][0] != second[name][0]:
            moved.append(name)
        if first[name][1] != second[name][1]:
            flipped.append(name)

    print(f"compare: {len(only_first)} only in the first, {len(only_second)} only in the second")
    print(f"compare: {len(moved)} at another location, {len(flipped)} in another orientation")
    for name in flipped[:10]:
        print(f"  {name} {first[name][1]} {second[name][1]}")
    sys.exit(0 if not (only_first or only_second or moved or flipped) else 1)


if __name__ == "__main__":
    main()
