#!/usr/bin/env python3
"""Saturation ECO map: where each counter's increment can be gated in the routed top's netlist.

The routed netlist holds each 32-bit counter as 32 scan flops with QN only, and synthesis merges the
reset, the enable and the increment into the gates in front of their D pins. For each counter this
script finds, by simulating those gates from the cells' Liberty functions, the increment enable: a net
of the D logic that depends only on the registers outside the counter (the count enable and the event)
and through which every one of those reaches the D pins. It also lists each bit's QN net and, where the
netlist has one, an inverter's output that carries the bit itself (Q).

The ECO forms "all ones" as a tree of spare gates on those Q nets (and NOR2 gates on pairs of QN nets
where a bit has no Q net), and gates the enable as AND2(enable, NAND2 of the tree). Before it writes the
map, the script simulates the D logic with the enable so gated, on random and near-all-ones values of
the counter and every value of the other registers, and requires:

- below all ones, the next value equals the start netlist's;
- at all ones, the next value is zero where the start netlist clears the counter for any value
  (reset), and all ones otherwise (saturation, where the start netlist wraps).

It also simulates each Q net against its bit. Any other outcome, or an enable not found, stops the
script with a message. The map has one row per counter.
"""

import argparse
import gzip
import random
import re
import sys
from pathlib import Path

WIDTH = 32
ALL_ONES = (1 << WIDTH) - 1
VECTORS = 3000


class MapError(Exception):
    pass


def read_functions(paths):
    """Return {cell: {"inputs": [...], "outputs": {pin: python expression}}} from Liberty files."""
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = pin = None
        with opener(path, "rt") as text:
            for line in text:
                match = re.match(r"\s*cell\s*\(\s*\"?([^\s\")]+)\"?\s*\)", line)
                if match:
                    cell = match.group(1)
                    cells.setdefault(cell, {"inputs": [], "outputs": {}, "sequential": False})
                    pin = None
                    continue
                if cell is None:
                    continue
                if re.match(r"\s*(ff|latch|clock_gating_integrated_cell)\b", line):
                    cells[cell]["sequential"] = True
                match = re.match(r"\s*pin\s*\(\s*\"?([^\s\")]+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r"\s*direction\s*:\s*\"?(\w+)\"?\s*;", line)
                if match and pin and match.group(1) == "input" and pin not in cells[cell]["inputs"]:
                    cells[cell]["inputs"].append(pin)
                match = re.match(r"\s*function\s*:\s*\"(.*)\"\s*;", line)
                if match and pin:
                    cells[cell]["outputs"][pin] = match.group(1)
    for name, cell in cells.items():
        for pin, function in list(cell["outputs"].items()):
            expression = function.replace("!", " not ").replace("*", " and ").replace("+", " or ")
            expression = expression.replace("^", " != ")
            names = set(re.findall(r"[A-Za-z_]\w*", expression)) - {"not", "and", "or"}
            if not names <= set(cell["inputs"]):
                cell["sequential"] = True
                continue
            cell["outputs"][pin] = compile(f"({expression.strip()})", f"{name}/{pin}", "eval")
    return cells


def read_netlist(path, module):
    """Return {instance: (master, {pin: net})} of one module of a structural Verilog netlist."""
    text = Path(path).read_text()
    match = re.search(r"\bmodule\s+%s\b(.*?)\bendmodule\b" % re.escape(module), text, re.S)
    if not match:
        raise MapError(f"{path} has no module {module}")
    body = match.group(1)
    instances = {}
    for statement in body.split(";"):
        statement = statement.strip()
        match = re.match(r"([A-Za-z]\w*)\s+(\\\S+|\w+)\s*\((.*)\)\s*$", statement, re.S)
        if not match or match.group(1) in ("input", "output", "inout", "wire", "assign", "module"):
            continue
        master, name, pins = match.groups()
        connections = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\\\S+|[^\s()]*)\s*\)", pins):
            if net:
                connections[pin] = net.lstrip("\\")
        instances[name.lstrip("\\")] = (master, connections)
    if not instances:
        raise MapError(f"{path}: no instance read in module {module}")
    return instances


class Netlist:
    def __init__(self, instances, cells):
        self.instances = instances
        self.cells = cells
        self.driver = {}
        self.loads = {}
        for name, (master, pins) in instances.items():
            cell = cells.get(master)
            for pin, net in pins.items():
                if cell and (pin in cell["outputs"] or (cell["sequential"] and pin not in cell["inputs"])):
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))

    def combinational(self, name):
        cell = self.cells.get(self.instances[name][0])
        return cell is not None and not cell["sequential"]


class Counter:
    """The D logic of one counter register, simulated from the cells' functions."""

    def __init__(self, netlist, register):
        self.netlist = netlist
        self.register = register
        pattern = re.compile(r"^%s\[(\d+)\]\$" % re.escape(register))
        self.flops = {}
        for name in netlist.instances:
            match = pattern.match(name)
            if match:
                self.flops[int(match.group(1))] = name
        if sorted(self.flops) != list(range(WIDTH)):
            raise MapError(f"{register}: {len(self.flops)} flops found, bits 0 to {WIDTH - 1} expected")
        self.qn = {}
        self.d = {}
        for bit, name in self.flops.items():
            pins = netlist.instances[name][1]
            if "QN" not in pins or "D" not in pins:
                raise MapError(f"{register}[{bit}]: {name} has no QN or D net")
            self.qn[pins["QN"]] = bit
            self.d[bit] = pins["D"]
        self.gates = []
        self.leaves = set()
        seen = set()
        for bit in range(WIDTH):
            self._walk(self.d[bit], seen)
        self.others = sorted(net for net in self.leaves if net not in self.qn)
        if not self.others or len(self.others) > 6:
            raise MapError(f"{register}: {len(self.others)} inputs besides the counter, 1 to 6 expected")
        self.support = {net: {net} for net in self.leaves}
        self.level = {net: 0 for net in self.leaves}
        for name in self.gates:
            master, pins = netlist.instances[name]
            cell = netlist.cells[master]
            support = set()
            level = 0
            for pin in cell["inputs"]:
                if pin in pins:
                    support |= self.support[pins[pin]]
                    level = max(level, self.level[pins[pin]] + 1)
            for pin in cell["outputs"]:
                if pin in pins:
                    self.support[pins[pin]] = support
                    self.level[pins[pin]] = level
        self.gate_of = {}
        for name in self.gates:
            for net in netlist.instances[name][1].values():
                self.gate_of.setdefault(net, set()).add(name)

    def _walk(self, net, seen):
        """Collect the gates in front of a net, in an order that evaluates each after its inputs."""
        stack = [(net, False)]
        while stack:
            net, expanded = stack.pop()
            driver = self.netlist.driver.get(net)
            if net in self.qn or driver is None or not self.netlist.combinational(driver[0]):
                self.leaves.add(net)
                continue
            name = driver[0]
            if expanded:
                if name not in seen:
                    seen.add(name)
                    self.gates.append(name)
                continue
            if name in seen:
                continue
            stack.append((net, True))
            master, pins = self.netlist.instances[name]
            for pin in self.netlist.cells[master]["inputs"]:
                if pin not in pins:
                    raise MapError(f"{register_text(self)}: input {pin} of {name} is not connected")
                stack.append((pins[pin], False))

    def simulate(self, value, others, override=None):
        """Return the next value and the net values for a counter value and values of the other inputs."""
        values = {net: not (value >> bit) & 1 for net, bit in self.qn.items()}
        values.update(others)
        for name in self.gates:
            master, pins = self.netlist.instances[name]
            cell = self.netlist.cells[master]
            inputs = {}
            for pin in cell["inputs"]:
                net = pins[pin]
                inputs[pin] = override(net, values) if override and net in override.nets else values[net]
            for pin, code in cell["outputs"].items():
                if pin in pins:
                    values[pins[pin]] = eval(code, {}, inputs)
        return sum(int(values[self.d[bit]]) << bit for bit in range(WIDTH)), values


def register_text(counter):
    return counter.register


def sample_values(rng):
    values = [0, 1, ALL_ONES, ALL_ONES - 1, ALL_ONES - 2, ALL_ONES >> 1, 1 << (WIDTH - 1)]
    for _ in range(VECTORS):
        kind = rng.random()
        if kind < 0.4:
            values.append(rng.getrandbits(WIDTH))
        elif kind < 0.7:
            values.append(ALL_ONES - rng.randrange(8))
        else:
            values.append(((1 << rng.randrange(WIDTH + 1)) - 1) ^ (rng.getrandbits(2) << rng.randrange(WIDTH - 1)))
    return [value & ALL_ONES for value in values]


def other_vectors(counter):
    nets = counter.others
    return [{net: bool((code >> index) & 1) for index, net in enumerate(nets)} for code in range(1 << len(nets))]


def find_q_nets(counter, rng):
    """Return {bit: net} of the inverters whose output is a bit of the counter, checked by simulation."""
    found = {}
    netlist = counter.netlist
    for net, bit in counter.qn.items():
        for name, pin in sorted(netlist.loads.get(net, [])):
            master, pins = netlist.instances[name]
            cell = netlist.cells.get(master)
            if cell is None or cell["sequential"] or len(cell["inputs"]) != 1 or len(cell["outputs"]) != 1:
                continue
            output = next(iter(cell["outputs"]))
            if output not in pins:
                continue
            code = cell["outputs"][output]
            if eval(code, {}, {pin: False}) is True and eval(code, {}, {pin: True}) is False:
                found[bit] = pins[output]
                break
    for _ in range(200):
        value = rng.getrandbits(WIDTH)
        for bit, net in found.items():
            qn_level = not (value >> bit) & 1
            driver = netlist.driver[net][0]
            master, pins = netlist.instances[driver]
            cell = netlist.cells[master]
            pin = cell["inputs"][0]
            level = eval(cell["outputs"][next(iter(cell["outputs"]))], {}, {pin: qn_level})
            if level != bool((value >> bit) & 1):
                raise MapError(f"{counter.register}[{bit}]: {net} does not follow the bit")
    return found


class Gate:
    """The ECO's change: a net replaced at its loads by net AND NOT (counter all ones)."""

    def __init__(self, enable):
        self.nets = {enable}
        self.all_ones = False

    def __call__(self, net, values):
        return values[net] and not self.all_ones


def judge(counter, gate, rng):
    """Return None when the change saturates the counter and keeps every other next value, else why not."""
    values = sample_values(rng)
    for others in other_vectors(counter):
        # The other inputs clear the counter where a value below all ones goes to zero.
        clears = any(counter.simulate(value, others)[0] == 0 for value in (5, 0x1234_5678, ALL_ONES - 1))
        for value in values:
            start, _ = counter.simulate(value, others)
            gate.all_ones = value == ALL_ONES
            changed, _ = counter.simulate(value, others, override=gate)
            if value != ALL_ONES:
                want = start
            else:
                want = 0 if clears else ALL_ONES
            if changed != want:
                shown = " ".join(f"{net}={int(level)}" for net, level in others.items())
                return f"at {value:08x} with {shown}: next {changed:08x}, expected {want:08x}"
    return None


def find_enable(counter, rng):
    """Return the enable: the net nearest the D pins whose gating saturates the counter."""
    outside = set(counter.others)
    candidates = sorted((net for net, support in counter.support.items()
                         if net not in counter.leaves and support and support <= outside),
                        key=lambda net: (-counter.level[net], net))
    tried = []
    for net in candidates:
        loads = counter.netlist.loads.get(net, [])
        if any(name not in counter.gates for name, _ in loads):
            tried.append(f"{net} (loads outside the counter's logic)")
            continue
        reason = judge(counter, Gate(net), random.Random(rng.random()))
        if reason is None:
            return net, loads
        tried.append(f"{net} ({reason})")
    raise MapError(f"{counter.register}: no enable found; tried " + ("; ".join(tried) or "no net"))


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--netlist", required=True, help="routed netlist of the top")
    parser.add_argument("--module", default="txd_top")
    parser.add_argument("--lib", nargs="+", required=True, help="Liberty files of the cells")
    parser.add_argument("--counter", nargs="+", required=True, metavar="NAME=REGISTER",
                        help="for example REQ_COUNT=u_ctl.u_csr.req_count")
    parser.add_argument("--out", required=True, help="map to write, tab-separated")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()
    try:
        cells = read_functions(args.lib)
        netlist = Netlist(read_netlist(args.netlist, args.module), cells)
        rows = []
        for item in args.counter:
            if "=" not in item:
                raise MapError(f"{item} is not NAME=REGISTER")
            label, register = item.split("=", 1)
            rng = random.Random(f"{args.seed}/{label}")
            counter = Counter(netlist, register)
            enable, loads = find_enable(counter, rng)
            q_nets = find_q_nets(counter, rng)
            qn_nets = {bit: net for net, bit in counter.qn.items()}
            print(f"saturate map: {label}: {len(counter.gates)} gates in front of {register}, inputs besides it: "
                  f"{' '.join(counter.others)}")
            print(f"saturate map: {label}: enable {enable} with {len(loads)} loads; the gated logic saturates on "
                  f"{VECTORS + 7} values a setting of the inputs; {len(q_nets)} bits have a Q net")
            rows.append([label, register, enable, ",".join(f"{name}/{pin}" for name, pin in sorted(loads)),
                         ",".join(qn_nets[bit] for bit in range(WIDTH)),
                         ",".join(q_nets.get(bit, "-") for bit in range(WIDTH))])
    except (MapError, OSError) as error:
        print(f"saturate map: FAIL: {error}")
        return 1
    with open(args.out, "w") as out:
        out.write("# Written by scripts/saturate_map.py from " + args.netlist + "\n")
        out.write("counter\tregister\tenable\tloads\tqn\tq\n")
        for row in rows:
            out.write("\t".join(row) + "\n")
    print(f"saturate map: PASS, {len(rows)} counters written to {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
