#!/usr/bin/env python3
# Placement picture by unit
#
# Usage: scripts/placement_png.py DESIGN.def OUT.png [WIDTH_PX]
# Reads the cell sizes from the kit's LEF views under $FLOW_HOME and colours every placed cell by the unit its name
# starts with. Macros are grey, other cells light grey.

import glob
import os
import re
import struct
import sys
import zlib

UNITS = [
    ("u_core.u_compute.u_lanes.g_lane[0]", (230, 25, 75)),
    ("u_core.u_compute.u_lanes.g_lane[1]", (245, 130, 48)),
    ("u_core.u_compute.u_lanes.g_lane[2]", (255, 200, 25)),
    ("u_core.u_compute.u_lanes.g_lane[3]", (210, 245, 60)),
    ("u_core.u_compute.u_solve", (60, 180, 75)),
    ("u_core.u_front", (0, 130, 200)),
    ("u_core.u_data_engine", (145, 30, 180)),
    ("u_core.u_out_stage", (240, 50, 230)),
    ("u_core.u_guard_acc", (70, 240, 240)),
    ("u_core.u_fold", (0, 128, 128)),
    ("u_core.u_weight_store", (128, 0, 0)),
    ("u_core.u_cov_store", (128, 128, 0)),
    ("u_passthru", (0, 0, 128)),
    ("u_ahb_slave", (170, 110, 40)),
    ("u_cfg_crossing", (170, 110, 40)),
    ("u_status_crossing", (170, 110, 40)),
]
MACRO = (90, 90, 90)
OTHER = (200, 200, 200)


def lef_sizes():
    platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")
    sizes = {}
    for path in glob.glob(os.path.join(platform, "*.lef")):
        master = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    master = words[1]
                elif master and len(words) >= 4 and words[0] == "SIZE":
                    sizes[master] = (float(words[1]), float(words[3]))
    return sizes


def read_def(path):
    units = 1000.0
    die = None
    cells = []
    pattern = re.compile(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
    in_components = False
    statement = ""
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [float(value) for value in re.findall(r"-?\d+", line)]
                die = (numbers[0] / units, numbers[1] / units, numbers[2] / units, numbers[3] / units)
            elif line.startswith("COMPONENTS"):
                in_components = True
            elif line.startswith("END COMPONENTS"):
                in_components = False
            elif in_components:
                statement += line
                if ";" in line:
                    match = pattern.search(statement)
                    if match:
                        name, master, x, y, orient = match.groups()
                        cells.append((name.replace("\\", ""), master, int(x) / units, int(y) / units, orient))
                    statement = ""
    return die, cells


def write_png(path, width, height, pixels):
    raw = b"".join(b"\x00" + bytes(pixels[row * width * 3:(row + 1) * width * 3]) for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


def main():
    def_path, png_path = sys.argv[1], sys.argv[2]
    width = int(sys.argv[3]) if len(sys.argv) > 3 else 900
    sizes = lef_sizes()
    die, cells = read_def(def_path)
    if die is None or not cells:
        sys.exit("placement_png: no die area or no placed cells in " + def_path)
    scale = width / (die[2] - die[0])
    height = int(round((die[3] - die[1]) * scale))
    pixels = bytearray([255]) * (width * height * 3)
    print("placement_png: %d cells, die %.1f x %.1f um" % (len(cells), die[2] - die[0], die[3] - die[1]))

    # Paint macros first, then cells by unit
    def paint(x, y, w, h, colour):
        left = int((x - die[0]) * scale)
        right = max(left + 1, int((x + w - die[0]) * scale))
        top = height - int((y + h - die[1]) * scale)
        bottom = max(top + 1, height - int((y - die[1]) * scale))
        for row in range(max(top, 0), min(bottom, height)):
            start = (row * width + max(left, 0)) * 3
            end = (row * width + min(right, width)) * 3
            pixels[start:end] = bytes(colour) * ((end - start) // 3)

    for name, master, x, y, orient in cells:
        if master.startswith("fake"):
            w, h = sizes.get(master, (1.0, 1.0))
            paint(x, y, w, h, MACRO)
    for name, master, x, y, orient in cells:
        if master.startswith("fake"):
            continue
        w, h = sizes.get(master, (0.2, 0.27))
        colour = next((rgb for prefix, rgb in UNITS if name.startswith(prefix)), OTHER)
        paint(x, y, w, h, colour)
    write_png(png_path, width, height, pixels)
    print("placement_png: wrote", png_path)


if __name__ == "__main__":
    main()
