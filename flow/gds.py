#!/usr/bin/env python3
"""GDS stream-out of the routed block."""

import argparse
import collections
import os
import re
import sys
import time

import klayout.db as db

ROOT = os.path.normpath(os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
# Wire and cut layers of the kit's layer map
LAYERS = {"M1": (19, 0), "M2": (20, 0), "M3": (30, 0), "M4": (40, 0), "M5": (50, 0), "M6": (60, 0), "M7": (70, 0),
          "M8": (80, 0), "M9": (90, 0), "V1": (21, 0), "V2": (25, 0), "V3": (35, 0), "V4": (45, 0), "V5": (55, 0),
          "V6": (65, 0), "V7": (75, 0), "V8": (85, 0)}


def progress(message, start=None):
    if start is not None:
        message += f" ({time.time() - start:.1f} s)"
    print(f"gds: {message}", flush=True)


def kit_files(platform):
    """LEF and GDS files of the cell flavours and macros that the flow reads, from the flow's settings."""
    with open(os.path.join(ROOT, "flow", "config.tcl")) as handle:
        config = handle.read()
    flavours = re.findall(r"asap7sc7p5t_28_(\w+?)_1x_220121a\.lef", config)
    masters = re.search(r"^set macro_masters \{([^}]*)\}", config, re.M)
    if not flavours or not masters:
        sys.exit("gds: flow/config.tcl names no cell LEFs or no macro_masters")
    masters = masters.group(1).split()

    lefs = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")]
    lefs += [os.path.join(platform, "lef", f"asap7sc7p5t_28_{flavour}_1x_220121a.lef") for flavour in flavours]
    lefs += [os.path.join(platform, "lef", f"{master}.lef") for master in masters]
    layouts = [os.path.join(platform, "gds", f"asap7sc7p5t_28_{flavour}_220121a.gds") for flavour in flavours]
    missing = [path for path in lefs + layouts if not os.path.isfile(path)]
    if missing:
        sys.exit("gds: missing kit files: " + " ".join(missing))

    # Take a macro's layout from the repository or the kit where one exists
    for master in masters:
        found = [path for path in (os.path.join(ROOT, "gds", f"{master}.gds"), os.path.join(platform, "gds", f"{master}.gds"))
                 if os.path.isfile(path)]
        if found:
            layouts.append(found[0])
        else:
            progress(f"macro {master} has no layout, its cell stays empty")
    return lefs, layouts


def def_references(path):
    """Component count, the names of the DEF's own vias, and its wiring sections."""
    text = open(path).read()
    components = re.search(r"^COMPONENTS (\d+) ;", text, re.M)
    components = int(components.group(1)) if components else 0
    vias = set(re.findall(r"^\s*- (\S+)", text[text.find("\nVIAS "):text.find("\nEND VIAS")], re.M)) if "\nVIAS " in text else set()
    start = text.find("\nSPECIALNETS ")
    if start < 0:
        start = text.find("\nNETS ")
    return components, vias, text[start:] if start >= 0 else ""


def count_via_placements(wiring, names):
    """Vias placed in the wiring, stacked ones too: one or more via names follow a point."""
    counts = collections.Counter()
    via = r"(?:%s)(?:\s+DO\s+\d+\s+BY\s+\d+)?" % "|".join(re.escape(name) for name in sorted(names, key=len, reverse=True))
    for group in re.finditer(r"\)((?:\s+%s(?=[\s;]))+)" % via, wiring):
        for match in re.finditer(r"(\S+)(?:\s+DO\s+(\d+)\s+BY\s+(\d+))?", group.group(1)):
            counts[match.group(1)] += int(match.group(2)) * int(match.group(3)) if match.group(2) else 1
    return counts


def stream(def_path, gds_path, top_name, allow_empty, lefs, layouts, platform):
    errors = []
    started = time.time()

    # Count what the DEF places
    start = time.time()
    components, def_vias, wiring = def_references(def_path)
    tech_vias = set(re.findall(r"^VIA (\S+)", open(lefs[0]).read(), re.M))
    expected_vias = count_via_placements(wiring, def_vias | tech_vias)
    del wiring
    progress(f"DEF holds {components} components and {sum(expected_vias.values())} via placements", start)

    # Read the DEF with absolute LEF paths. The kit's technology file names its LEF relative to the DEF's folder, and a
    # DEF read from anywhere else loses its vias with only a warning.
    start = time.time()
    technology = db.Technology()
    technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
    options = technology.load_layout_options
    options.lefdef_config.lef_files = lefs
    options.lefdef_config.read_lef_with_def = False
    layout = db.Layout()
    layout.read(def_path, options)
    if not layout.has_cell(top_name):
        sys.exit(f"gds: {def_path} holds no cell {top_name}")
    top_index = layout.cell(top_name).cell_index()
    progress(f"read {def_path}", start)

    # Empty the LEF abstracts and merge the cells' layouts
    start = time.time()
    for cell in layout.each_cell():
        if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
            cell.clear()
    for path in layouts:
        layout.read(path)
    progress(f"merged {len(layouts)} GDS files", start)

    # Copy the design alone into the output layout
    start = time.time()
    output = db.Layout()
    output.dbu = layout.dbu
    top = output.create_cell(top_name)
    top.copy_tree(layout.cell(top_name))
    del layout
    progress("copied the design's tree", start)

    # Check for empty and orphan cells
    pattern = re.compile(allow_empty) if allow_empty else None
    for cell in output.each_cell():
        if cell.is_empty():
            if pattern and pattern.fullmatch(cell.name):
                progress(f"cell {cell.name} is empty, allowed by {allow_empty}")
            else:
                errors.append(f"cell {cell.name} has no layout")
        if cell.cell_index() != top.cell_index() and cell.parent_cells() == 0:
            errors.append(f"cell {cell.name} is an orphan")

    # Count instances by kind
    placed = collections.Counter()
    for instance in top.each_inst():
        placed[instance.cell_index] += instance.size()
    vias = {index: count for index, count in placed.items() if output.cell(index).name.startswith("VIA_")}
    cells = {index: count for index, count in placed.items() if index not in vias}
    kinds = collections.Counter()
    for index, count in cells.items():
        name = output.cell(index).name
        kind = re.search(r"_ASAP7_75t_(\w+)$", name)
        kinds["cells " + kind.group(1) if kind else "macros"] += count
    progress(f"{sum(cells.values())} instances of {len(cells)} cells: "
             + ", ".join(f"{kind} {count}" for kind, count in sorted(kinds.items())))
    if sum(cells.values()) != components:
        errors.append(f"{sum(cells.values())} instances against {components} DEF components")

    # Hold every via placement of the DEF to a via instance
    found_vias = collections.Counter({output.cell(index).name[len("VIA_"):]: count for index, count in vias.items()})
    progress(f"{sum(found_vias.values())} via instances of {len(found_vias)} vias")
    for name in sorted(set(expected_vias) | set(found_vias)):
        if expected_vias[name] != found_vias[name]:
            errors.append(f"via {name}: {found_vias[name]} in the GDS against {expected_vias[name]} in the DEF")
    if not found_vias:
        errors.append("the GDS holds no via")

    # Count shapes outside the cells, wires and vias alone
    lines = []
    for name, (number, datatype) in LAYERS.items():
        index = output.find_layer(db.LayerInfo(number, datatype))
        if index is None:
            lines.append(f"{name} 0")
            continue
        count = top.shapes(index).size()
        count += sum(output.cell(via).shapes(index).size() * placed for via, placed in vias.items())
        lines.append(f"{name} {count}")
    progress("shapes on the top cell and its vias: " + ", ".join(lines))

    if errors:
        for error in errors:
            print(f"gds: ERROR {error}")
        if os.path.exists(gds_path):
            os.remove(gds_path)
        progress(f"FAIL with {len(errors)} error{'' if len(errors) == 1 else 's'}, no GDS written", started)
        return 1

    start = time.time()
    os.makedirs(os.path.dirname(os.path.abspath(gds_path)), exist_ok=True)
    output.write(gds_path)
    progress(f"wrote {gds_path}, {os.path.getsize(gds_path) / 1e6:.1f} MB", start)
    progress("PASS", started)
    return 0


def main():
    parser = argparse.ArgumentParser(description="Stream a routed DEF to GDS with the kit's cell layouts.")
    parser.add_argument("def_path", help="DEF written from the routed database")
    parser.add_argument("gds_path", help="GDS to write")
    parser.add_argument("--top", default="irc")
    # The macros' kit views have no layout, as in the stock flow's GDS_ALLOW_EMPTY
    parser.add_argument("--allow-empty", default="fake.*", help="regular expression of cells that may stay empty")
    arguments = parser.parse_args()

    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        sys.exit("gds: FLOW_HOME is not set")
    platform = os.path.join(flow_home, "platforms", "asap7")
    lefs, layouts = kit_files(platform)
    return stream(arguments.def_path, arguments.gds_path, arguments.top, arguments.allow_empty, lefs, layouts, platform)


if __name__ == "__main__":
    sys.exit(main())
