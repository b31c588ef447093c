"""Hand-off GDS read back"""

import os
import re
import sys

import klayout.db as db


def main():
    path, cell_name, lef = sys.argv[1:4]
    size = re.search(r"SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)", open(lef).read())
    if size is None:
        print(f"FAIL {lef} gives no size")
        return 1
    width, height = float(size.group(1)), float(size.group(2))
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        print(f"FAIL {path} is missing or empty")
        return 1
    layout = db.Layout()
    layout.read(path)
    cell = layout.cell(cell_name)
    if cell is None:
        print(f"FAIL {path} has no cell {cell_name}")
        return 1
    box = cell.dbbox()
    shapes = sum(cell.shapes(layer).size() for layer in layout.layer_indexes())
    print(f"readback: {cell_name} in {path}: {box.width():.3f} x {box.height():.3f} um, "
          f"{layout.cells()} cells, {shapes} shapes in the top cell")
    # Allow 0.05 um each way, because the rails and their vias at the outline stand half their width outside it.
    if abs(box.width() - width) > 0.1 or abs(box.height() - height) > 0.1 or shapes == 0:
        print(f"FAIL {cell_name} GDS does not match its abstract's {width} x {height} um or is empty")
        return 1
    print(f"PASS {cell_name} GDS loads, {box.width():.3f} x {box.height():.3f} um as its abstract")
    return 0


if __name__ == "__main__":
    sys.exit(main())
