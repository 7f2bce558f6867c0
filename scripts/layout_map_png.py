#!/usr/bin/env python3
# Layout map by unit

import argparse
import os
import re
import struct
import sys
import zlib

import klayout.db as db
import numpy as np

from placement_png import lef_sizes

UNITS = [
    ("u_core.u_compute.u_lanes.g_lane[0]", "lane 0", (230, 25, 75)),
    ("u_core.u_compute.u_lanes.g_lane[1]", "lane 1", (245, 130, 48)),
    ("u_core.u_compute.u_lanes.g_lane[2]", "lane 2", (235, 190, 0)),
    ("u_core.u_compute.u_lanes.g_lane[3]", "lane 3", (190, 230, 60)),
    ("u_core.u_compute.u_solve.u_rf", "solve register file", (60, 180, 75)),
    ("u_core.u_compute.u_solve.u_pivot", "pivot unit", (20, 90, 40)),
    ("u_core.u_compute.u_solve", "solve sequencer", (170, 210, 110)),
    ("u_core.u_front", "stream front end", (0, 110, 200)),
    ("u_core.u_guard_acc", "guard-period accumulators", (80, 215, 230)),
    ("u_core.u_fold", "fold engine", (0, 128, 128)),
    ("u_core.u_cov_store", "fold engine", (0, 128, 128)),
    ("u_core.u_data_engine", "data engine", (145, 30, 180)),
    ("u_core.u_weight_store", "data engine", (145, 30, 180)),
    ("u_core.u_out_stage", "output stage", (240, 50, 230)),
    ("u_core.", "phase control, status, reset", (250, 175, 200)),
    ("u_reset_sync", "phase control, status, reset", (250, 175, 200)),
    ("u_passthru", "pass-through", (0, 0, 128)),
    ("u_ahb_slave", "AHB slave and crossings", (160, 100, 40)),
    ("u_cfg_crossing", "AHB slave and crossings", (160, 100, 40)),
    ("u_status_crossing", "AHB slave and crossings", (160, 100, 40)),
]
OTHER = ("clock tree, scan enable tree, unattributed", (185, 185, 185))
PHYSICAL_CELLS = ("FILLER", "TAPCELL", "DECAP")

# Clock, scan and wide nets are left out of the attribution, because they would pull cells into whichever unit
# reaches them first through a tree, a chain or a broadcast.
TREE_CELLS = ("clkbuf", "clkload", "test_se_tree")
SKIPPED_PINS = {"CLK", "SE", "SI"}
LARGEST_NET = 32

# Cell area is summed over a 5 x 5 pixel window, so each pixel shows the unit that owns most of it
SMOOTHING = 5
DENSITY = 0.1

STORES = [
    ("u_core.u_weight_store", "weight store"),
    ("u_core.u_cov_store", "covariance"),
    ("u_core.u_guard_acc", "lane acc"),
]

PIN_GROUPS = [
    (("smp_",), "smp_*", (0, 110, 200)),
    (("lyr_",), "lyr_*", (200, 30, 150)),
    (("dl_in",), "dl_in", (0, 0, 128)),
    (("dl_out",), "dl_out", (0, 0, 128)),
    (("ahb_",), "ahb_*", (160, 100, 40)),
    (("scan_",), "scan_*", (20, 130, 60)),
    (("test_",), "test_*", (110, 110, 110)),
    (("clk", "hclk", "rst_n"), "clk, hclk, rst_n", (210, 30, 30)),
]

FONT = db.TextGenerator.default_generator()


def read_def(path):
    units = 1000.0
    die = None
    rows = []
    cells = []
    pins = []
    nets = []
    section = None
    statement = ""
    placement = re.compile(r"^\s*-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
    connection = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
    with open(path) as handle:
        for line in handle:
            if section is None:
                words = line.split()
                if not words:
                    continue
                if words[0] == "UNITS":
                    units = float(words[3])
                elif words[0] == "DIEAREA":
                    numbers = [float(value) / units for value in re.findall(r"-?\d+", line)]
                    die = (numbers[0], numbers[1], numbers[2], numbers[3])
                elif words[0] == "ROW":
                    x, y, count, step = float(words[3]), float(words[4]), int(words[7]), float(words[11])
                    rows.append((x / units, y / units, (x + count * step) / units))
                elif words[0] in ("COMPONENTS", "PINS", "NETS"):
                    section = words[0]
                continue
            if line.startswith("END "):
                section = None
                statement = ""
                continue

            # Components and pins end with a semicolon
            if section in ("COMPONENTS", "PINS"):
                statement += line
                if ";" not in line:
                    continue
                if section == "COMPONENTS":
                    match = placement.search(statement)
                    if match:
                        name, master, x, y, orient = match.groups()
                        cells.append((name.replace("\\", ""), master, int(x) / units, int(y) / units, orient))
                elif "+ SPECIAL" not in statement:
                    name = statement.split()[1]
                    match = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
                    if match:
                        pins.append((name, int(match.group(1)) / units, int(match.group(2)) / units))
                statement = ""
                continue

            # Nets: only the connection lists, never the wires
            stripped = line.lstrip()
            if stripped.startswith("- "):
                nets.append([(inst.replace("\\", ""), pin) for inst, pin in connection.findall(line)])
            elif stripped.startswith("(") and nets:
                nets[-1].extend((inst.replace("\\", ""), pin) for inst, pin in connection.findall(line))
    return die, rows, cells, pins, nets


def attribute(cells, nets, labels):
    """Give every cell the unit of its registers, then of its nearest labelled neighbours by net."""
    unit_of = np.full(len(cells), -1, dtype=np.int64)
    fixed = np.zeros(len(cells), dtype=bool)
    index = {}
    for number, (name, master, x, y, orient) in enumerate(cells):
        index[name] = number
        if name.startswith(TREE_CELLS):
            unit_of[number] = len(labels)
            fixed[number] = True
            continue
        for prefix, label, colour in UNITS:
            if name.startswith(prefix):
                unit_of[number] = labels.index(label)
                break
    named = int((unit_of >= 0).sum())

    # Pin list of the signal nets, without clock, scan and wide nets
    net_ids = []
    cell_ids = []
    net_count = 0
    for net in nets:
        if len(net) > LARGEST_NET or any(pin == "CLK" for inst, pin in net):
            continue
        members = [index[inst] for inst, pin in net if inst in index and pin not in SKIPPED_PINS]
        members = [member for member in members if not fixed[member]]
        if len(members) < 2:
            continue
        net_ids.extend([net_count] * len(members))
        cell_ids.extend(members)
        net_count += 1
    net_ids = np.array(net_ids, dtype=np.int64)
    cell_ids = np.array(cell_ids, dtype=np.int64)
    weight = 1.0 / np.bincount(net_ids, minlength=net_count)[net_ids]

    # Spread the labels one net hop at a time
    rounds = 0
    while True:
        known = unit_of[cell_ids] >= 0
        net_votes = np.zeros((net_count, len(labels)))
        np.add.at(net_votes, (net_ids[known], unit_of[cell_ids[known]]), weight[known])
        cell_votes = np.zeros((len(cells), len(labels)))
        np.add.at(cell_votes, cell_ids, net_votes[net_ids])
        open_cells = (unit_of < 0) & (cell_votes.sum(axis=1) > 0)
        if not open_cells.any():
            break
        unit_of[open_cells] = cell_votes[open_cells].argmax(axis=1)
        rounds += 1
    unit_of[unit_of < 0] = len(labels)
    counts = np.bincount(unit_of, minlength=len(labels) + 1)
    for label, count in zip(labels + [OTHER[0]], counts):
        print(f"layout_map_png:   {count:7d} {label}")
    print("layout_map_png: %d of %d cells named by unit, %d attributed over %d net hops, %d left over"
          % (named, len(cells), int((unit_of < len(labels)).sum()) - named, rounds, int((unit_of == len(labels)).sum())))
    return unit_of


def text_alpha(text, height, vertical=False):
    region = FONT.text(text.upper(), 0.001, 1.0)
    box = region.bbox()
    step = max(1, int(round(700 / height)))
    columns = -(-box.width() // step)
    lines = -(-box.height() // step)
    coverage = region.rasterize(db.Point(box.left, box.bottom), db.Vector(step, step), db.Vector(step, step), columns, lines)
    alpha = np.clip(np.array(coverage, dtype=float)[::-1] / (step * step), 0.0, 1.0)
    return np.rot90(alpha) if vertical else alpha


def spread(centres, lengths, low, high, gap=16):
    """Move label centres apart until no two labels overlap, keeping their order."""
    centres = list(centres)
    for _ in range(1000):
        moved = False
        for number in range(1, len(centres)):
            overlap = centres[number - 1] + lengths[number - 1] / 2 + gap - (centres[number] - lengths[number] / 2)
            if overlap > 0.5:
                centres[number - 1] -= overlap / 2
                centres[number] += overlap / 2
                moved = True
        if centres:
            centres[0] = max(centres[0], low + lengths[0] / 2)
            centres[-1] = min(centres[-1], high - lengths[-1] / 2)
        if not moved:
            break
    return centres


class Canvas:
    def __init__(self, width, height):
        self.pixels = np.full((height, width, 3), 255.0)

    def fill(self, left, top, right, bottom, colour):
        self.pixels[max(top, 0):max(bottom, 0), max(left, 0):max(right, 0)] = colour

    def frame(self, left, top, right, bottom, colour, thickness=1):
        self.fill(left, top, right, top + thickness, colour)
        self.fill(left, bottom - thickness, right, bottom, colour)
        self.fill(left, top, left + thickness, bottom, colour)
        self.fill(right - thickness, top, right, bottom, colour)

    def line(self, x0, y0, x1, y1, colour):
        count = max(abs(x1 - x0), abs(y1 - y0)) + 1
        columns = np.rint(np.linspace(x0, x1, count)).astype(int)
        rows = np.rint(np.linspace(y0, y1, count)).astype(int)
        self.pixels[rows, columns] = colour

    def text(self, text, x, y, height, colour=(0, 0, 0), vertical=False, anchor="left"):
        alpha = text_alpha(text, height, vertical)
        rows, columns = alpha.shape
        if anchor == "centre":
            x, y = x - columns // 2, y - rows // 2
        rows = min(rows, self.pixels.shape[0] - y)
        columns = min(columns, self.pixels.shape[1] - x)
        area = self.pixels[y:y + rows, x:x + columns]
        part = alpha[:rows, :columns, None]
        area[:] = area * (1 - part) + np.array(colour, dtype=float) * part

    def write(self, path, comment):
        data = np.clip(np.rint(self.pixels), 0, 255).astype(np.uint8)
        height, width, _ = data.shape
        raw = b"".join(b"\x00" + data[row].tobytes() for row in range(height))

        def chunk(kind, body):
            return struct.pack(">I", len(body)) + kind + body + struct.pack(">I", zlib.crc32(kind + body) & 0xFFFFFFFF)

        with open(path, "wb") as handle:
            handle.write(b"\x89PNG\r\n\x1a\n")
            handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
            handle.write(chunk(b"tEXt", b"Comment\x00" + comment.encode("latin-1")))
            handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
            handle.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("png")
    parser.add_argument("--width", type=int, default=1000)
    args = parser.parse_args()

    if not os.path.isfile(args.def_file):
        sys.exit(f"layout_map_png: FAIL no file {args.def_file}")
    sizes = lef_sizes()
    if not sizes:
        sys.exit("layout_map_png: FAIL no LEF views under $FLOW_HOME/platforms/asap7/lef")
    print(f"layout_map_png: reading {args.def_file}")
    die, rows, components, pins, nets = read_def(args.def_file)
    if die is None or not rows or not components or not pins:
        sys.exit("layout_map_png: FAIL no die area, rows, components or pins in " + args.def_file)
    macros = [cell for cell in components if cell[1].startswith("fake")]
    cells = [cell for cell in components if not cell[1].startswith(PHYSICAL_CELLS + ("fake",))]
    missing = sorted({cell[1] for cell in cells + macros if cell[1] not in sizes})
    if missing:
        sys.exit("layout_map_png: FAIL no LEF size for " + ", ".join(missing[:5]))
    print(f"layout_map_png: {len(cells)} cells, {len(macros)} macros, {len(pins)} pins, {len(nets)} nets")

    labels = []
    for prefix, label, colour in UNITS:
        if label not in labels and any(cell[0].startswith(prefix) for cell in cells):
            labels.append(label)
    colours = [next(colour for prefix, label, colour in UNITS if label == name) for name in labels] + [OTHER[1]]
    unit_of = attribute(cells, nets, labels)

    # Size the page for the pin labels and the legend
    margin, top, bottom_band = 50, 50, 66
    scale = (args.width - 2 * margin) / (die[2] - die[0])
    die_width = int(round((die[2] - die[0]) * scale))
    die_height = int(round((die[3] - die[1]) * scale))
    legend_rows = -(-(len(labels) + 1) // 3)
    height = top + die_height + bottom_band + 16 * legend_rows + 8
    canvas = Canvas(args.width, height)

    def to_x(x):
        return margin + int(round((x - die[0]) * scale))

    def to_y(y):
        return top + die_height - int(round((y - die[1]) * scale))

    # Fill the die
    canvas.fill(to_x(die[0]), to_y(die[3]), to_x(die[2]), to_y(die[1]), (250, 250, 250))

    # Paint cells by the unit that holds most of the area around each pixel
    area = np.zeros((len(colours), die_height, die_width), dtype=np.float32)
    centres_x = np.array([cell[2] + sizes[cell[1]][0] / 2 for cell in cells])
    centres_y = np.array([cell[3] + sizes[cell[1]][1] / 2 for cell in cells])
    cell_area = np.array([sizes[cell[1]][0] * sizes[cell[1]][1] for cell in cells]) * scale * scale
    columns = np.clip(((centres_x - die[0]) * scale).astype(int), 0, die_width - 1)
    lines = np.clip(die_height - 1 - ((centres_y - die[1]) * scale).astype(int), 0, die_height - 1)
    np.add.at(area, (unit_of, lines, columns), cell_area)
    reach = SMOOTHING // 2
    padded = np.pad(area, ((0, 0), (reach, reach), (reach, reach)))
    smoothed = sum(padded[:, dy:dy + die_height, dx:dx + die_width]
                   for dy in range(SMOOTHING) for dx in range(SMOOTHING)) / SMOOTHING ** 2
    occupied = smoothed.sum(axis=0) > DENSITY
    palette = np.array(colours, dtype=float)
    region = canvas.pixels[top:top + die_height, margin:margin + die_width]
    region[occupied] = palette[smoothed.argmax(axis=0)][occupied]

    # Outline the core rows and the die
    bottoms = sorted({row[1] for row in rows})
    row_height = bottoms[1] - bottoms[0] if len(bottoms) > 1 else 0.27
    core = (min(row[0] for row in rows), bottoms[0], max(row[2] for row in rows), bottoms[-1] + row_height)
    canvas.frame(to_x(core[0]), to_y(core[3]), to_x(core[2]) + 1, to_y(core[1]) + 1, (150, 150, 150))
    canvas.frame(to_x(die[0]) - 1, to_y(die[3]) - 1, to_x(die[2]) + 1, to_y(die[1]) + 1, (0, 0, 0), 2)

    # Outline and name the macros
    for name, master, x, y, orient in macros:
        width, length = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, length = length, width
        left, right, upper, lower = to_x(x), to_x(x + width), to_y(y + length), to_y(y)
        canvas.fill(left, upper, right, lower, (235, 235, 235))
        canvas.frame(left, upper, right, lower, (40, 40, 40), 2)
        store = next((label for prefix, label in STORES if name.startswith(prefix)), name.split(".")[-1])
        index = re.search(r"\[(\d+)\]", name)
        title = store + (" " + index.group(1) if index else "")
        size = re.search(r"\d+x\d+$", master)
        centre_x, centre_y = (left + right) // 2, (upper + lower) // 2
        font = 10
        while font > 7 and text_alpha(title, font).shape[1] > lower - upper - 8:
            font -= 1
        canvas.text(title, centre_x - 6, centre_y, font, vertical=True, anchor="centre")
        canvas.text(size.group(0) if size else master, centre_x + 6, centre_y, font, (90, 90, 90), vertical=True, anchor="centre")

    # Mark the pins on the die edge by port group
    groups = {}
    for name, x, y in pins:
        base = name.split("[")[0]
        entry = next((group for group in PIN_GROUPS
                      if any(base == prefix or (prefix.endswith("_") and base.startswith(prefix)) for prefix in group[0])), None)
        if entry is None:
            entry = ((name,), name, (0, 0, 0))
        if y <= die[1] + 1:
            side = "south"
        elif y >= die[3] - 1:
            side = "north"
        elif x <= die[0] + 1:
            side = "west"
        else:
            side = "east"
        groups.setdefault((side, entry[1], entry[2]), []).append((x, y))
    tick = 7
    drop = 16
    for (side, label, colour), places in groups.items():
        for x, y in places:
            if side == "north":
                canvas.fill(to_x(x), to_y(die[3]) - tick, to_x(x) + 1, to_y(die[3]), colour)
            elif side == "south":
                canvas.fill(to_x(x), to_y(die[1]), to_x(x) + 1, to_y(die[1]) + tick, colour)
            elif side == "west":
                canvas.fill(to_x(die[0]) - tick, to_y(y), to_x(die[0]), to_y(y) + 1, colour)
            else:
                canvas.fill(to_x(die[2]), to_y(y), to_x(die[2]) + tick, to_y(y) + 1, colour)

    # Label each group beside its pins, spread along the edge where labels would collide
    for side in ("north", "south", "west", "east"):
        across = side in ("north", "south")
        entries = []
        for (edge, label, colour), places in sorted(groups.items()):
            if edge != side:
                continue
            centre = sum(place[0] if across else place[1] for place in places) / len(places)
            text = f"{label} ({len(places)})" if len(places) > 3 else label
            along = to_x(centre) if across else to_y(centre)
            entries.append((along, text, colour, text_alpha(text, 10).shape[1]))
        entries.sort()
        low, high = (margin, args.width - margin) if across else (top, top + die_height)
        centres = spread([entry[0] for entry in entries], [entry[3] for entry in entries], low, high)
        for (along, text, colour, length), centre in zip(entries, centres):
            centre = int(round(centre))
            if side == "north":
                edge = to_y(die[3]) - tick
                canvas.line(along, edge, centre, edge - drop, colour)
                canvas.text(text, centre - length // 2, edge - drop - 12, 10, colour)
            elif side == "south":
                edge = to_y(die[1]) + tick
                canvas.line(along, edge, centre, edge + drop, colour)
                canvas.text(text, centre - length // 2, edge + drop + 2, 10, colour)
            elif side == "west":
                edge = to_x(die[0]) - tick
                canvas.line(edge, along, edge - drop, centre, colour)
                canvas.text(text, edge - drop - 12, centre - length // 2, 10, colour, vertical=True)
            else:
                edge = to_x(die[2]) + tick
                canvas.line(edge, along, edge + drop, centre, colour)
                canvas.text(text, edge + drop + 2, centre - length // 2, 10, colour, vertical=True)

    # Draw the legend and a scale bar
    legend_top = top + die_height + bottom_band
    column_width = (args.width - 2 * margin) // 3
    for number, (label, colour) in enumerate(zip(labels + [OTHER[0]], colours)):
        x = margin + column_width * (number % 3)
        y = legend_top + 16 * (number // 3)
        canvas.fill(x, y, x + 11, y + 11, colour)
        canvas.text(label, x + 16, y + 1, 9)
    bar = int(round(50 * scale))
    canvas.fill(args.width - margin - bar, legend_top - 14, args.width - margin, legend_top - 11, (0, 0, 0))
    canvas.text("50 um", args.width - margin - bar, legend_top - 28, 9)

    canvas.write(args.png, f"Drawn by scripts/layout_map_png.py from {os.path.basename(args.def_file)}")
    print(f"layout_map_png: wrote {args.png}, {args.width} x {height} pixels, {os.path.getsize(args.png)} bytes")


if __name__ == "__main__":
    main()
