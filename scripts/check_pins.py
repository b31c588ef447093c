#!/usr/bin/env python3
# Pin check against the pin tables

import argparse
import pathlib
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent.parent / "flow" / "pins"))
from pin_views import PinError, Table, edge_of, natural_key, read_view, um  # noqa: E402

SHOWN = 10


def plural(number, noun):
    return f"{number} {noun}" if number == 1 else f"{number} {noun}s"


def rect_text(rect, units):
    return " ".join(um(value, units) for value in rect)


def check_level(table_path, view_path):
    """Compare one written view with its table, and return its differences and rows."""
    print(f"check pins: reading {view_path} against {table_path}")
    table = Table(table_path)
    view = read_view(view_path)
    if view.units != table.units:
        raise PinError(f"{view_path}: {view.units} database units a micron, the table is read at {table.units}")
    label = view.name
    units = view.units
    print(f"check pins: {label}: {len(view.shapes)} signal pins, {len(table.pins)} rows; "
          f"supply pins not compared: {', '.join(view.supplies) or 'none'}")

    faults = []
    for name in sorted(set(table.pins) - set(view.shapes), key=natural_key):
        faults.append(f"{name}: missing from the view")
    for name in sorted(set(view.shapes) - set(table.pins), key=natural_key):
        faults.append(f"{name}: in the view but not in the table")
    for name in sorted(set(table.pins) & set(view.shapes), key=natural_key):
        row = table.pins[name]
        shapes = view.shapes[name]
        if len(shapes) != 1:
            faults.append(f"{name}: {len(shapes)} shapes, the table has one")
            continue
        layer, rect = shapes[0]
        direction = view.directions[name]
        if direction is not None and direction != row.direction:
            faults.append(f"{name}: direction {direction}, table {row.direction}")
        if layer != row.layer:
            faults.append(f"{name}: layer {layer}, table {row.layer}")
        if rect != row.rect:
            faults.append(f"{name}: rectangle {rect_text(rect, units)}, table {rect_text(row.rect, units)}")
        elif edge_of(rect, view.width, view.height) != row.edge:
            faults.append(f"{name}: not on the {row.edge} edge of a {um(view.width, units)} x "
                          f"{um(view.height, units)} um die")

    for fault in faults[:SHOWN]:
        print(f"check pins: {label}: FAIL {fault}")
    if len(faults) > SHOWN:
        print(f"check pins: {label}: and {plural(len(faults) - SHOWN, 'more difference')}")
    equal = len(table.pins) - len({fault.split(':')[0] for fault in faults} & set(table.pins))
    print(f"check pins: {label}: {equal} of {len(table.pins)} rows equal the view, {plural(len(faults), 'difference')}")
    return len(faults), len(table.pins)


def main():
    parser = argparse.ArgumentParser(description="Compare the pins of written abstracts or DEFs with the pin tables.")
    parser.add_argument("pairs", nargs="+", metavar="TABLE VIEW",
                        help="a pin table and the .lef or .def of the same level, for each level")
    args = parser.parse_args()
    if len(args.pairs) % 2:
        parser.error("give a table and a view for each level")

    unread = 0
    differences = 0
    rows = 0
    levels = len(args.pairs) // 2
    for index in range(0, len(args.pairs), 2):
        try:
            found, count = check_level(args.pairs[index], args.pairs[index + 1])
        except (PinError, OSError) as error:
            print(f"check pins: FAIL cannot read: {error}")
            unread += 1
            continue
        rows += count
        differences += found
    if unread or differences:
        print(f"check pins: FAIL, {plural(differences, 'difference')} and {plural(unread, 'view')} not read, "
              f"at {plural(levels, 'level')}")
        sys.exit(1)
    print(f"check pins: PASS, {rows} pins at {plural(levels, 'level')} equal their tables")


if __name__ == "__main__":
    main()
