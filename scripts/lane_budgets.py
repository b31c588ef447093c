#!/usr/bin/env python3
# Lane port budgets

import argparse
import pathlib
import sys

TABLE = pathlib.Path("constraints/txd_lane.budgets.tsv")
SDC = {mode: pathlib.Path(f"constraints/txd_lane.{mode}.sdc") for mode in ("func", "shift")}
CONFIG = pathlib.Path("signoff/txd_lane.budgets.toml")
HEADER = ["ports", "direction", "modes", "max", "min", "live"]
BEGIN = f"# port budgets, written by scripts/lane_budgets.py from {TABLE}"
END = "# end of port budgets"


def read_table():
    rows = []
    header = None
    for number, line in enumerate(TABLE.read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split("\t")
        if header is None:
            if fields != HEADER:
                sys.exit(f"lane_budgets: {TABLE}:{number}: header is not {' '.join(HEADER)}")
            header = fields
            continue
        if len(fields) != len(HEADER):
            sys.exit(f"lane_budgets: {TABLE}:{number}: {len(fields)} fields, not {len(HEADER)}")
        ports, direction, modes, high, low, live = fields
        modes = modes.split(",")
        if direction not in ("input", "output"):
            sys.exit(f"lane_budgets: {TABLE}:{number}: direction {direction}")
        if not set(modes) <= {"func", "shift"}:
            sys.exit(f"lane_budgets: {TABLE}:{number}: modes {fields[2]}")
        if live != "-" and live not in modes:
            sys.exit(f"lane_budgets: {TABLE}:{number}: live mode {live} is not among {fields[2]}")
        try:
            high, low = int(high), int(low)
        except ValueError:
            sys.exit(f"lane_budgets: {TABLE}:{number}: budgets must be whole ps")
        if low > high:
            sys.exit(f"lane_budgets: {TABLE}:{number}: min {low} above max {high}")
        rows.append({"ports": ports, "direction": direction, "modes": modes, "max": high, "min": low, "live": live})
    if not rows:
        sys.exit(f"lane_budgets: {TABLE} holds no budget")
    for mode in ("func", "shift"):
        names = [row["ports"] for row in rows if mode in row["modes"]]
        if len(names) != len(set(names)):
            sys.exit(f"lane_budgets: a port group has two budgets in the {mode} mode")
    return rows


def sdc_block(rows, mode):
    lines = [BEGIN]
    for row in rows:
        if mode not in row["modes"]:
            continue
        command = "set_input_delay" if row["direction"] == "input" else "set_output_delay"
        for side in ("max", "min"):
            lines.append(f"{command} {{*}}$outside -{side} {row[side]} [get_ports {{{row['ports']}}}]")
    lines.append(END)
    return "\n".join(lines) + "\n"


def sdc_text(rows, mode):
    text = SDC[mode].read_text()
    if text.count(BEGIN) != 1 or text.count(END) != 1:
        sys.exit(f"lane_budgets: {SDC[mode]} needs one budget block, from '{BEGIN}' to '{END}'")
    start = text.index(BEGIN)
    stop = text.index(END) + len(END) + 1
    return text[:start] + sdc_block(rows, mode) + text[stop:]


def config_text(rows):
    lines = [
        "# Decode lane port budgets",
        f"# Written by scripts/lane_budgets.py from {TABLE}, like the lane's constraints, so that the two agree.",
    ]
    for row in rows:
        key = "input_ns" if row["direction"] == "input" else "output_ns"
        modes = ", ".join(f'"{mode}"' for mode in row["modes"])
        lines += [
            "",
            "[[timing.port]]",
            f'name = "{row["ports"]}"',
            f"modes = [{modes}]",
            f"{key} = [{row['min'] / 1000:.3f}, {row['max'] / 1000:.3f}]",
        ]
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("action", choices=["write", "check", "tcl"])
    action = parser.parse_args().action
    rows = read_table()

    # List the measured groups for the flat budget check
    if action == "tcl":
        for row in rows:
            if row["live"] != "-":
                print(f"{{{row['ports']}}} {row['direction']} {row['max']} {row['min']} {row['live']}")
        return

    wanted = {path: sdc_text(rows, mode) for mode, path in SDC.items()}
    wanted[CONFIG] = config_text(rows)
    if action == "write":
        for path, text in wanted.items():
            path.write_text(text)
            print(f"lane_budgets: wrote {path}")
        return

    # Compare every written file with the table
    stale = [str(path) for path, text in wanted.items() if not path.exists() or path.read_text() != text]
    if stale:
        print(f"lane_budgets: FAIL, {', '.join(stale)} differ from {TABLE}: run make lane-budgets")
        sys.exit(1)
    print(f"lane_budgets: PASS, the lane's constraints and sign-off configuration match {TABLE}")


if __name__ == "__main__":
    main()
