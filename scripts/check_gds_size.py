#!/usr/bin/env python3
"""Top cell of the GDS against the abstract's size."""

import re
import sys

import klayout.db as db


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: check_gds_size.py LEF GDS")
    lef_path, gds_path = sys.argv[1:]
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", open(lef_path).read(), re.M)
    if not size:
        print(f"check_gds_size: FAIL {lef_path} has no SIZE")
        return 1
    width, height = (float(value) for value in size.groups())

    layout = db.Layout()
    layout.read(gds_path)
    tops = [cell for cell in layout.top_cells()]
    if len(tops) != 1:
        print(f"check_gds_size: FAIL {gds_path} has {len(tops)} top cells")
        return 1
    box = tops[0].dbbox()
    print(f"check_gds_size: {gds_path} top cell {tops[0].name}, extent {box.left:.3f} {box.bottom:.3f} "
          f"{box.right:.3f} {box.top:.3f} um; abstract {width:.3f} by {height:.3f} um")
    if (round(box.width(), 3), round(box.height(), 3)) != (round(width, 3), round(height, 3)):
        print(f"check_gds_size: FAIL top cell {box.width():.3f} by {box.height():.3f} um, "
              f"abstract {width:.3f} by {height:.3f} um")
        return 1
    print("check_gds_size: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
