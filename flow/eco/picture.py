"""Counter saturation ECO: picture of the counters' corner of the routed top.

Draws, from the ECO's DEF and the cells' LEF sizes, the counter registers, the spare cells (those that the
ECO connects apart from the free ones), the other cells, and the wires of the nets that the ECO changed,
and renders the window to a PNG in KLayout. Run with the Python that has the klayout module:

    python picture.py DEF NETS_FILE SPARES_USED_TSV "X0 Y0 X1 Y1" OUT.png LEF...
"""

import re
import sys

import klayout.db as db
import klayout.lay as lay

# drawing layers: (layer, colour, label)
LAYERS = {
    "cells": (1, 0xd0d0d0, "other cells"),
    "counters": (2, 0x4a7bd0, "counter registers"),
    "spares": (3, 0x9a9a9a, "free spare cells"),
    "used": (4, 0xe03020, "spare cells the ECO connects"),
    "wires": (10, 0x20a040, "wires of the nets the ECO changed"),
}


def read_sizes(lef_paths):
    sizes = {}
    for path in lef_paths:
        macro = None
        with open(path) as text:
            for line in text:
                match = re.match(r"\s*MACRO\s+(\S+)", line)
                if match:
                    macro = match.group(1)
                match = re.match(r"\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", line)
                if match and macro:
                    sizes[macro] = (float(match.group(1)), float(match.group(2)))
    return sizes


def main():
    def_path, nets_path, used_path, window, out = sys.argv[1:6]
    sizes = read_sizes(sys.argv[6:])
    x0, y0, x1, y1 = (float(v) for v in window.split())
    changed = set(open(nets_path).read().split())
    used = {line.split("\t")[2] for line in open(used_path) if line.startswith(("REQ", "MISS", "BEAT"))}
    if not changed or not used:
        raise SystemExit("picture: no changed nets or used spares to draw")

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("eco_corner")
    index = {key: layout.layer(number, 0) for key, (number, _, _) in LAYERS.items()}

    text = open(def_path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    scale = 1000 / units
    components = text[text.index("\nCOMPONENTS"):text.index("\nEND COMPONENTS")]
    drawn = 0
    for name, master, x, y, orient in re.findall(
            r"-\s+(\S+)\s+(\S+)\s+.*?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", components):
        if master not in sizes or master.startswith(("FILLER", "TAPCELL", "DECAP")):
            continue
        left, bottom = int(x) * scale, int(y) * scale
        width, height = (v * 1000 for v in sizes[master])
        if left > x1 * 1000 or left + width < x0 * 1000 or bottom > y1 * 1000 or bottom + height < y0 * 1000:
            continue
        if name in used:
            key = "used"
        elif name.startswith("spare_"):
            key = "spares"
        elif re.match(r"u_ctl\.u_csr\.(req|miss|beat)_count", name.replace("\\", "")):
            key = "counters"
        else:
            key = "cells"
        box = db.Box(int(left) + 10, int(bottom) + 10, int(left + width) - 10, int(bottom + height) - 10)
        top.shapes(index[key]).insert(box)
        drawn += 1

    nets = text[text.index("\nNETS"):text.index("\nEND NETS")]
    segments = 0
    for block in nets.split("\n    - ")[1:]:
        name = block.split(None, 1)[0]
        if name not in changed:
            continue
        for layer, points in re.findall(r"(?:ROUTED|NEW)\s+(M\d)\s+((?:\(\s*[-\d*]+\s+[-\d*]+(?:\s+-?\d+)?\s*\)\s*)+)", block):
            coords = re.findall(r"\(\s*([-\d*]+)\s+([-\d*]+)", points)
            last = None
            for cx, cy in coords:
                px = last[0] if cx == "*" else int(cx) * scale
                py = last[1] if cy == "*" else int(cy) * scale
                if last is not None:
                    path = db.Path([db.Point(int(last[0]), int(last[1])), db.Point(int(px), int(py))], 60)
                    top.shapes(index["wires"]).insert(path)
                    segments += 1
                last = (px, py)

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.show_layout(layout, False)
    view.clear_layers()
    for key, (number, colour, label) in LAYERS.items():
        node = lay.LayerPropertiesNode()
        node.source = f"{number}/0"
        node.fill_color = colour
        node.frame_color = colour
        node.dither_pattern = 0
        node.name = label
        view.insert_layer(view.end_layers(), node)
    view.zoom_box(db.DBox(x0, y0, x1, y1))
    view.max_hier()
    width = 1200
    height = int(width * (y1 - y0) / (x1 - x0))
    view.save_image(out, width, height)
    print(f"picture: {drawn} cells and {segments} wire segments drawn in ({x0}, {y0}) to ({x1}, {y1}) um, "
          f"written to {out}")


if __name__ == "__main__":
    main()
