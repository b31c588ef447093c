#!/usr/bin/env python3
"""Spare cell count"""

import argparse
import collections
import re
import sys
from pathlib import Path

TABLES = Path(__file__).resolve().parent.parent / "flow" / "spares"
COMPONENT = re.compile(r"^-\s+(\S+)\s+(\S+)\s+(.*);\s*$")
PLACEMENT = re.compile(r"\+\s+(PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")


def read_table(path):
    rows = []
    columns = None
    for line in path.read_text().splitlines():
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split("\t")
        if columns is None:
            columns = fields
            continue
        if len(fields) != len(columns):
            raise SystemExit(f"check_spares: {path} has a line of {len(fields)} fields: {line}")
        rows.append(dict(zip(columns, fields)))
    return rows


def expected_cells(level):
    mix = read_table(TABLES / "mix.tsv")
    places = [row for row in read_table(TABLES / "places.tsv") if row["level"] == level]
    if not places:
        raise SystemExit(f"check_spares: the places table has no row for {level}")
    expected = {}
    for place in places:
        groups = int(place["groups"])
        counts = collections.Counter({"TIELOx1_ASAP7_75t_R": groups})
        for row in mix:
            counts[row["master"]] += groups * int(row["count"])
        expected[place["place"]] = counts
    return expected


def read_components(def_path):
    """Return the spare components of a DEF: name, master and placement status."""
    spares = {}
    in_components = False
    pending = ""
    for line in def_path.read_text().splitlines():
        if line.startswith("COMPONENTS"):
            in_components = True
            continue
        if line.startswith("END COMPONENTS"):
            in_components = False
            break
        if not in_components:
            continue
        pending = f"{pending} {line.strip()}".strip()
        if not pending.endswith(";"):
            continue
        match = COMPONENT.match(pending)
        if not match:
            raise SystemExit(f"check_spares: unparsed component line in {def_path}: {pending}")
        name, master, rest = match.groups()
        pending = ""
        if name.startswith("spare_"):
            placement = PLACEMENT.search(rest)
            spares[name] = (master, placement.group(1) if placement else "UNPLACED")
    if in_components:
        raise SystemExit(f"check_spares: {def_path} ends inside its COMPONENTS section")
    return spares


def read_spare_pins(def_path):
    """Return the net of each pin of a spare cell, keyed by (cell, pin)."""
    pins = {}
    in_nets = False
    net = None
    for line in def_path.read_text().splitlines():
        if line.startswith("NETS"):
            in_nets = True
            continue
        if line.startswith("END NETS"):
            break
        if not in_nets:
            continue
        head = re.match(r"^\s*-\s+(\S+)", line)
        if head:
            net = head.group(1)
        for cell, pin in re.findall(r"\(\s*(spare_\S+)\s+(\S+)\s*\)", line):
            pins[(cell, pin)] = net
    return pins


def read_used(path):
    """Return {spare: master} from an ECO's table of the spare cells it connects."""
    rows = read_table(Path(path))
    if not rows:
        raise SystemExit(f"check_spares: {path} lists no spare cell")
    used = {}
    for row in rows:
        if "spare" not in row or "master" not in row:
            raise SystemExit(f"check_spares: {path} has no spare or master column")
        used[row["spare"]] = row["master"]
    return used


def check_connections(level, spares, pins, used=None):
    """Check that each spare flop is clocked, on scan_en and chained, and count the unused gates. Where an
    ECO's table of used spares is given, each of those must be off its tie with its output on a net, and
    every other spare gate still tied."""
    ok = True
    free = 0
    used = used or {}
    free_kinds = collections.defaultdict(collections.Counter)
    for name, master in sorted(used.items()):
        if name not in spares:
            print(f"FAIL {level}: used spare {name} is not in the layout")
            ok = False
        elif spares[name][0] != master:
            print(f"FAIL {level}: used spare {name} is a {spares[name][0]}, the table gives {master}")
            ok = False
    for name, (master, _status) in sorted(spares.items()):
        if master.startswith("TIELO"):
            continue
        group = name.rsplit("_", 1)[0]
        if master.startswith("SDFH"):
            for pin in ("CLK", "SE", "SI", "QN"):
                if (name, pin) not in pins:
                    print(f"FAIL {level}: spare flop {name} has no net on {pin}")
                    ok = False
            if pins.get((name, "D")) == f"{group}_low":
                free += 1
            continue
        inputs = [net for (cell, pin), net in pins.items() if cell == name and pin not in ("Y", "QN")]
        tied = [net for net in inputs if net == f"{group}_low"]
        if not inputs:
            print(f"FAIL {level}: spare gate {name} has no input on a net")
            ok = False
        elif name in used:
            if tied or (name, "Y") not in pins:
                print(f"FAIL {level}: used spare {name} has {len(tied)} inputs still tied "
                      f"and {'an' if (name, 'Y') in pins else 'no'} output net")
                ok = False
        elif len(tied) == len(inputs):
            free += 1
            free_kinds[group.rsplit("_", 1)[0]][master] += 1
        elif used:
            print(f"FAIL {level}: spare gate {name} is off its tie but not in the table of used spares")
            ok = False
    print(f"check_spares: {level} has {free} spare cells with every input still tied low"
          + (f", {len(used)} used by the ECO" if used else ""))
    if used:
        for group, kinds in sorted(free_kinds.items()):
            cells = ", ".join(f"{n} {m.split('_ASAP7')[0]}" for m, n in sorted(kinds.items()))
            print(f"  free gates at {group.removeprefix('spare_')}: {cells}")
    return ok


def check(level, def_path, used=None):
    print(f"check_spares: {level} from {def_path}")
    if not def_path.is_file():
        print(f"FAIL {level}: {def_path} is missing")
        return False
    expected = expected_cells(level)
    spares = read_components(def_path)
    found = collections.defaultdict(collections.Counter)
    ok = True
    for name, (master, status) in sorted(spares.items()):
        place = next((p for p in sorted(expected, key=len, reverse=True) if name.startswith(f"spare_{p}_")), None)
        if place is None:
            print(f"FAIL {level}: {name} belongs to no place of the table")
            ok = False
            continue
        if status not in ("PLACED", "FIXED"):
            print(f"FAIL {level}: {name} is {status}")
            ok = False
        found[place][master] += 1
    for place, counts in expected.items():
        for master in sorted(set(counts) | set(found[place])):
            want = counts.get(master, 0)
            have = found[place].get(master, 0)
            if want != have:
                print(f"FAIL {level} {place}: {have} {master}, the table gives {want}")
                ok = False
    ok = check_connections(level, spares, read_spare_pins(def_path), used) and ok
    total = sum(sum(c.values()) for c in found.values())
    flops = sum(c[m] for c in found.values() for m in c if m.startswith("SDFH"))
    ties = sum(c["TIELOx1_ASAP7_75t_R"] for c in found.values())
    print(f"check_spares: {level} has {total} spare cells in {ties} groups at {len(found)} places, "
          f"{flops} of them flops, {ties} ties")
    for place in expected:
        cells = ", ".join(f"{n} {m.split('_ASAP7')[0]}" for m, n in sorted(found[place].items()))
        print(f"  {place}: {cells}")
    return ok


def main():
    parser = argparse.ArgumentParser(description="Count the spare cells of routed layouts against their tables.")
    parser.add_argument("layouts", nargs="+", metavar="LEVEL=DEF", help="for example txd_lane=build/lane/final.def")
    parser.add_argument("--used", action="append", default=[], metavar="LEVEL=TABLE",
                        help="an ECO's table of the spare cells that it connects, for a layout after the ECO")
    args = parser.parse_args()
    used = {}
    for item in args.used:
        if "=" not in item:
            raise SystemExit(f"check_spares: {item} is not LEVEL=TABLE")
        level, path = item.split("=", 1)
        used[level] = read_used(path)
    ok = True
    for item in args.layouts:
        if "=" not in item:
            raise SystemExit(f"check_spares: {item} is not LEVEL=DEF")
        level, path = item.split("=", 1)
        ok = check(level, Path(path), used.get(level)) and ok
    print("check_spares: PASS" if ok else "check_spares: FAIL")
    return 0 if ok else 1


if __name__ == "__main__":
    sys.exit(main())
