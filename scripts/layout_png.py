#!/usr/bin/env python3
"""Layout picture of a GDS, drawn with KLayout's layer properties."""

import argparse
import os
import sys

import klayout.db as db
import klayout.lay as lay


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    parser.add_argument("png")
    parser.add_argument("--width", type=int, default=1800)
    parser.add_argument("--layers", default="M2,M3,M4,M5,M6,M7",
                        help="routing layers to show, by name in the layer properties")
    args = parser.parse_args()

    if not os.path.isfile(args.gds):
        sys.exit(f"layout_png: FAIL no file {args.gds}")
    properties = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/KLayout/asap7.lyp")
    if not os.path.isfile(properties):
        sys.exit(f"layout_png: FAIL no layer properties {properties}")

    # Load the layout with the platform's colours
    view = lay.LayoutView()
    view.load_layout(args.gds, True)
    view.load_layer_props(properties)
    view.max_hier()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")

    # Show the chosen routing layers and the cell outlines only
    wanted = set(args.layers.split(","))
    shown = 0
    iterator = view.begin_layers()
    while not iterator.at_end():
        node = iterator.current()
        words = node.name.split()
        visible = len(words) >= 5 and words[3] in wanted and words[4] == "drawing"
        node.visible = visible
        shown += visible
        iterator.next()
    if not shown:
        sys.exit("layout_png: FAIL none of the layers was found in the layer properties")

    # Draw the whole die
    box = view.active_cellview().layout().top_cell().dbbox()
    height = int(args.width * box.height() / box.width())
    view.zoom_box(box)
    view.save_image(args.png, args.width, height)
    print(f"layout_png: {args.png} written, {args.width} x {height} pixels, {shown} layers shown")


if __name__ == "__main__":
    main()
