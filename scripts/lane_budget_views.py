#!/usr/bin/env python3
# Lane budget views for the top's flow

import argparse
import fnmatch
import pathlib
import re
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
import lane_budgets  # noqa: E402

TABLES = ("rise_constraint", "fall_constraint", "cell_rise", "cell_fall")


def fail(message):
    sys.exit(f"lane_budget_views: {message}")


def one(pattern, text, what):
    found = re.findall(pattern, text, re.MULTILINE)
    if len(found) != 1:
        fail(f"{len(found)} lines in the top's constraints give the {what}, not one")
    return float(found[0])


def top_constraints(path, clock):
    """The period of the clock that times the lanes in one mode, the uncertainty and the cell derates."""
    text = pathlib.Path(path).read_text()
    return {
        "period": one(rf"^create_clock -name {clock} -period (\S+) ", text, f"{clock} period"),
        "setup": one(r"^set_clock_uncertainty -setup (\S+) \[all_clocks\]$", text, "setup uncertainty"),
        "hold": one(r"^set_clock_uncertainty -hold (\S+) \[all_clocks\]$", text, "hold uncertainty"),
        "late": one(r"^set_timing_derate -late (\S+) -cell_delay$", text, "late cell derate"),
        "early": one(r"^set_timing_derate -early (\S+) -cell_delay$", text, "early cell derate"),
    }


def read_arrival(path):
    fields = pathlib.Path(path).read_text().split()
    if len(fields) != 3 or fields[0] != "mean_register_arrival":
        fail(f"{path} does not hold one mean register arrival")
    try:
        return float(fields[1])
    except ValueError:
        fail(f"{path}: arrival {fields[1]} is not a number")


def budget_of(pin, direction, rows):
    """The budget row whose ports match the pin in the mode in which the group is live, or None. The scan
    ports are live in the shift mode, the others in the functional mode."""
    found = [row for row in rows if row["live"] != "-" and row["direction"] == direction and
             any(fnmatch.fnmatchcase(pin, pattern) for pattern in row["ports"].split())]
    if len(found) > 1:
        fail(f"pin {pin} matches {len(found)} budget rows")
    return found[0] if found else None


def targets(row, corner, arrival, modes, margin_max, margin_min, credit):
    """The values to write for one port: {(timing_type, early arc): value}."""
    top = modes[row["live"]]
    # Count from the lane's clock pin, as the model does. The budgets count from the mean register
    # arrival behind it, and the top's constraints add uncertainty and derate the lane's arcs, so take
    # both back out. Each port takes the budget of the mode in which it is live, with that mode's clock
    # period: the scan ports hold their shift-mode budgets against the 10 ns shift clock. The top's
    # functional mode times no path to or from them by the clock, so their values bind in the shift mode.
    # The top times a lane pin from the late or early arrival at the lane's clock pin, where the flat
    # measurement counts from the mean register arrival midway between them, so each check gets about
    # half of that clock path's derate spread back as a credit.
    if corner == "ss":
        if row["direction"] == "input":
            value = top["period"] - arrival - row["max"] + margin_max - top["setup"] - credit
            return {("setup_rising", False): value}
        value = (top["period"] + arrival - row["max"] + margin_max - top["setup"] - credit) / top["late"]
        return {("rising_edge", False): value}
    if row["direction"] == "input":
        value = arrival + row["min"] + margin_min - top["hold"] - credit
        return {("hold_rising", False): value}
    value = (arrival - row["min"] - margin_min + top["hold"] + credit) / top["early"]
    return {("rising_edge", True): value}


# Slope in ps per fF that a clock-to-output table keeps where the budget sets its value. The timer takes a
# driver's resistance from the slope of its delay over the load, and with none it lumps the net and drops
# the wire's delay and the slew it loses along the way, which flat timing counts. A slope of 0.01 ps/fF
# keeps that resistance above zero and adds less than 1 ps over the tables' loads.
LOAD_SLOPE = 0.01


def read_units(lines):
    """Check that the view counts time in ps and load in fF, as the budgets and LOAD_SLOPE do."""
    text = "\n".join(lines[:200])
    if not re.search(r'^\s*time_unit : "1ps";$', text, re.MULTILINE):
        fail("the view's time unit is not 1ps")
    if not re.search(r"^\s*capacitive_load_unit \(1,fF\);$", text, re.MULTILINE):
        fail("the view's load unit is not 1 fF")


def read_templates(lines):
    """Each table template's variables and indexes: {name: {"variables": [...], "indexes": [[...], ...]}}."""
    templates = {}
    name = None
    for line in lines:
        match = re.match(r"^\s*lu_table_template\((\w+)\) \{$", line)
        if match:
            name = match.group(1)
            templates[name] = {"variables": [], "indexes": []}
            continue
        if name is None:
            continue
        match = re.match(r"^\s*variable_\d : (\w+);$", line)
        if match:
            templates[name]["variables"].append(match.group(1))
        match = re.match(r'^\s*index_\d\("([^"]*)"\);$', line)
        if match:
            templates[name]["indexes"].append([float(value) for value in match.group(1).split(",")])
        if re.match(r"^\s*\}$", line):
            name = None
    return templates


def budget_line(template, key, target, number):
    """The function of (row, column) that bounds a clock-to-output table of this template: the target,
    sloped over the load so that the table keeps a driver resistance. Constraint tables take the target."""
    if key[0] != "rising_edge":
        return lambda row, column: target
    # The load is the table's last variable: by input transition and load in the routed lane's views, by
    # load alone in the placed lane's early views. Each quoted row of values then runs over the loads.
    if template is None or template["variables"] not in (["input_net_transition", "total_output_net_capacitance"],
                                                          ["total_output_net_capacitance"]):
        fail(f"line {number}: a clock-to-output table whose template is neither load nor input transition by load")
    loads = template["indexes"][-1]
    if key[1]:
        # early: at most the target at the largest load, falling towards the smaller ones
        return lambda row, column: target - LOAD_SLOPE * (loads[-1] - loads[column])
    # late: at least the target at the smallest load, rising towards the larger ones
    return lambda row, column: target + LOAD_SLOPE * (loads[column] - loads[0])


def rewrite(lines, corner, arrival, rows, modes, margin_max, margin_min, credit):
    read_units(lines)
    templates = read_templates(lines)
    out = []
    pin = direction = None
    timing = None
    table = None
    changed = {}
    data_pins = []
    for number, line in enumerate(lines, 1):
        match = re.match(r'^\s*(pin|bus)\("([^"]+)"\) \{$', line)
        if match:
            pin = match.group(2) if match.group(1) == "pin" else None
            direction = None
        match = re.match(r"^\s*direction : (\w+);$", line)
        if match and pin is not None:
            direction = match.group(1)
            if pin not in ("clk", "scan_en"):
                data_pins.append(pin)
        if timing is None and table is None and re.match(r"^\s*timing\(\) \{$", line):
            timing = {"type": None, "early": False, "related": None}
        elif timing is not None and table is None:
            match = re.match(r"^\s*timing_type : (\w+);$", line)
            if match:
                timing["type"] = match.group(1)
            match = re.match(r'^\s*related_pin : "([^"]+)";$', line)
            if match:
                timing["related"] = match.group(1)
            if re.match(r"^\s*sdf_cond :", line):
                timing["early"] = True
            match = re.match(r"^\s*(\w+)\((\w*)\) \{$", line)
            if match:
                # Every group inside the timing group is a table: the delay and constraint tables that the
                # budget sets, and the transition tables, which stay as they are.
                table = {"bound": None, "pick": None, "row": 0}
                row = budget_of(pin, direction, rows) if pin not in ("clk", "scan_en") else None
                if match.group(1) in TABLES and row is not None and timing["related"] == "clk":
                    wanted = targets(row, corner, arrival, modes, margin_max, margin_min, credit)
                    key = (timing["type"], timing["early"])
                    if key in wanted:
                        table["bound"] = budget_line(templates.get(match.group(2)), key, wanted[key], number)
                        table["pick"] = min if key == ("rising_edge", True) else max
                        changed.setdefault(row["ports"], set()).add((pin, match.group(1)))
            elif re.match(r"^\s*\}$", line):
                timing = None
        elif table is not None:
            if re.match(r"^\s*\}$", line):
                table = None
            elif table["bound"] is not None:
                if "index_" in line:
                    fail(f"line {number}: a table of pin {pin} has its own index, which is not handled")
                def bounded(match, table=table):
                    values = [float(value) for value in match.group(0).strip('"').split(",")]
                    row = table["row"]
                    table["row"] += 1
                    return '"' + ",".join(f"{table['pick'](value, table['bound'](row, column)):.2f}"
                                          for column, value in enumerate(values)) + '"'
                line = re.sub(r'"[^"]*"', bounded, line)
        out.append(line)
    if timing is not None or table is not None:
        fail("the view ends inside a timing group")
    return out, changed, data_pins


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--corner", choices=("ss", "ff"), required=True)
    parser.add_argument("--lib", required=True, help="the lane's extracted timing model at that corner")
    parser.add_argument("--arrival", required=True, help="the lane's mean register arrival at that corner")
    parser.add_argument("--sdc", required=True, help="the top's functional-mode constraints")
    parser.add_argument("--shift-sdc", required=True, help="the top's shift-mode constraints")
    parser.add_argument("--margin-max", type=float, required=True)
    parser.add_argument("--margin-min", type=float, required=True)
    parser.add_argument("--credit", type=float, required=True, help="ps given back to each check at this corner")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    rows = lane_budgets.read_table()
    modes = {"func": top_constraints(args.sdc, "core_clk"), "shift": top_constraints(args.shift_sdc, "scan_clk")}
    arrival = read_arrival(args.arrival)
    lines = pathlib.Path(args.lib).read_text().splitlines()
    out, changed, data_pins = rewrite(lines, args.corner, arrival, rows, modes, args.margin_max, args.margin_min,
                                      args.credit)

    unbudgeted = [pin for pin in data_pins if budget_of(pin, "input", rows) is None and
                  budget_of(pin, "output", rows) is None]
    if unbudgeted:
        fail(f"{len(unbudgeted)} lane pins have no budget in a live mode: {' '.join(unbudgeted[:8])}")
    # Each pin must have both edges of its arc set: a table left out is not held to the budget.
    written = {}
    for pairs in changed.values():
        for pin, name in pairs:
            written.setdefault(pin, set()).add(name)
    missed = [pin for pin in data_pins if not ({"cell_rise", "cell_fall"} <= written.get(pin, set()) or
                                               {"rise_constraint", "fall_constraint"} <= written.get(pin, set()))]
    if missed:
        fail(f"{len(missed)} lane pins lack a rising or a falling arc to set at {args.corner}: {' '.join(missed[:8])}")
    out.insert(1, f"  /* Budget view written by scripts/lane_budget_views.py from {args.lib}, for the top's flow only. */")
    pathlib.Path(args.out).write_text("\n".join(out) + "\n")
    for row in rows:
        if row["ports"] in changed and row["live"] != "-":
            wanted = targets(row, args.corner, arrival, modes, args.margin_max, args.margin_min, args.credit)
            (kind, early), value = next(iter(wanted.items()))
            print(f"lane_budget_views: {args.corner} {row['ports']} ({row['live']}): {kind}{' (early)' if early else ''} "
                  f"{'at most' if early else 'at least'} {value:.2f} ps on {len({pin for pin, _ in changed[row['ports']]})} pins, "
                  f"{len(changed[row['ports']])} tables")
    print(f"lane_budget_views: mean register arrival {arrival:.2f} ps, wrote {args.out}")


if __name__ == "__main__":
    main()
