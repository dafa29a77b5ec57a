#!/usr/bin/env python3
import argparse
import re
import sys

import klayout.db as db
import klayout.lay as lay

# Signal routing of every level, lowest layer first, with its colour. M1 and M2 hold the rails and local
# wiring, and M8 and M9 only the top's supply mesh, which would hide the partitions below it.
ROUTING = [
    ("M3", 30, 0x3DA5D9),
    ("M4", 40, 0x2E9E6B),
    ("M5", 50, 0xE0A526),
    ("M6", 60, 0xD1495B),
    ("M7", 70, 0x6C4AB6),
]
# Supply straps and their via pads are at least 0.12 um wide, and signal wires far narrower.
STRAP_WIDTH = 0.1
OUTLINE = 235  # die area of every cell
KEEPOUT = 31  # the top's placement blockage


def macro_sizes(paths):
    sizes = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for name, width, height in re.findall(r"^MACRO\s+(\S+).*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.S | re.M):
            sizes[name] = db.DBox(0, 0, float(width), float(height))
    return sizes


# Fill patterns of the layout view
SOLID = 0
HOLLOW = 1
HATCHED = 5


def node(layout, index, name, colour, pattern, width=1):
    entry = lay.LayerPropertiesNode()
    info = layout.get_info(index)
    entry.source = f"{info.layer}/{info.datatype}@1"
    entry.name = name
    entry.frame_color = colour
    entry.fill_color = colour
    entry.dither_pattern = pattern
    entry.width = width
    return entry


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    parser.add_argument("png")
    parser.add_argument("--lef", action="append", default=[], help="LEF of macros that the GDS holds as empty cells")
    parser.add_argument("--width", type=int, default=1000, help="picture width in pixels")
    args = parser.parse_args()

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.set_config("ghost-cells-visible", "false")
    view.load_layout(args.gds, False)
    layout = view.cellview(0).layout()
    if len(layout.top_cells()) != 1:
        sys.exit(f"gds_picture: {args.gds} must hold exactly one top cell")
    top = layout.top_cell()
    scale = 1 / layout.dbu

    # MACROS WITHOUT LAYOUT
    # Each layer of the view's list is drawn over the ones before it, so the SRAMs come first.
    view.clear_layers()
    sram = layout.layer(1001, 0)
    view.insert_layer(view.end_layers(), node(layout, sram, "SRAM", 0xB8B8B8, SOLID))

    # SIGNAL WIRES
    # Each routing layer of every level is flattened into the top, without its supply straps.
    for name, number, colour in ROUTING:
        shapes = db.Region(top.begin_shapes_rec(layout.layer(number, 0)))
        shapes.merged_semantics = False
        signals = shapes.with_bbox_min(round(STRAP_WIDTH * scale), None, True)
        index = layout.layer(1000 + number, 0)
        top.shapes(index).insert(signals)
        view.insert_layer(view.end_layers(), node(layout, index, name, colour, SOLID))

    # The kit's SRAMs come as LEF and Liberty only, so the GDS holds them as empty cells. Their outlines are
    # drawn from the LEF.
    sizes = macro_sizes(args.lef)
    for cell in layout.each_cell():
        if not cell.is_ghost_cell():
            continue
        if cell.name not in sizes:
            sys.exit(f"gds_picture: {cell.name} has no layout, name its LEF with --lef")
        found = top.begin_instances_rec()
        found.targets = [cell.cell_index()]
        while not found.at_end():
            outline = db.Polygon(sizes[cell.name].to_itype(layout.dbu))
            top.shapes(sram).insert(outline.transformed(found.trans() * found.inst_trans()))
            found.next()

    # OUTLINES
    view.insert_layer(view.end_layers(), node(layout, layout.layer(KEEPOUT, 0), "keep-out", 0x202020, HATCHED, 2))
    view.insert_layer(view.end_layers(), node(layout, layout.layer(OUTLINE, 0), "outlines", 0x202020, HOLLOW, 2))
    view.max_hier()
    view.zoom_fit()

    box = top.dbbox()
    box = box.enlarged(box.width() / 100, box.width() / 100)
    height = round(args.width * box.height() / box.width())
    view.save_image_with_options(args.png, args.width, height, 1, 2, 0, box, False)


if __name__ == "__main__":
    main()
