# Pin tables, abstracts and DEF pins

import pathlib
import re

COLUMNS = ["port", "direction", "layer", "edge", "position", "x0", "y0", "x1", "y1"]
EDGES = ("north", "south", "east", "west")
DIRECTIONS = ("input", "output", "inout")


class PinError(Exception):
    pass


class Pin:
    """One signal pin: a single rectangle in database units."""

    def __init__(self, name, direction, layer, rect):
        self.name = name
        self.direction = direction
        self.layer = layer
        self.rect = rect


def to_units(text, units, where):
    try:
        value = float(text) * units
    except ValueError:
        raise PinError(f"{where}: {text!r} is not a number")
    if abs(value - round(value)) > 1e-6:
        raise PinError(f"{where}: {text} is off the {1 / units} um database grid")
    return int(round(value))


def um(value, units):
    return f"{value / units:.3f}"


def edge_of(rect, width, height):
    """Return the one die edge that a rectangle touches, or None."""
    x0, y0, x1, y1 = rect
    touched = [edge for edge, hit in (("north", y1 == height), ("south", y0 == 0), ("east", x1 == width),
                                      ("west", x0 == 0)) if hit]
    return touched[0] if len(touched) == 1 else None


def position_of(rect, edge):
    """Centre of a rectangle along its edge, in database units times two to stay whole."""
    x0, y0, x1, y1 = rect
    return x0 + x1 if edge in ("north", "south") else y0 + y1


class Table:
    def __init__(self, path, units=1000):
        self.path = pathlib.Path(path)
        self.units = units
        self.pins = {}
        self.header = []
        self.read()

    def read(self):
        columns = None
        for number, line in enumerate(self.path.read_text().splitlines(), 1):
            where = f"{self.path}:{number}"
            if not line.strip():
                continue
            if line.startswith("#"):
                if columns is None:
                    self.header.append(line)
                continue
            fields = line.split("\t")
            if columns is None:
                if fields != COLUMNS:
                    raise PinError(f"{where}: column line is not {' '.join(COLUMNS)}")
                columns = fields
                continue
            if len(fields) != len(COLUMNS):
                raise PinError(f"{where}: {len(fields)} fields, expected {len(COLUMNS)}")
            name, direction, layer, edge, position = fields[:5]
            if name in self.pins:
                raise PinError(f"{where}: second row for {name}")
            if direction not in DIRECTIONS:
                raise PinError(f"{where}: direction {direction!r}")
            if edge not in EDGES:
                raise PinError(f"{where}: edge {edge!r}")
            rect = tuple(to_units(text, self.units, where) for text in fields[5:])
            if rect[0] >= rect[2] or rect[1] >= rect[3]:
                raise PinError(f"{where}: empty rectangle")
            if to_units(position, self.units, where) * 2 != position_of(rect, edge):
                raise PinError(f"{where}: position {position} is not the centre of the rectangle along the {edge} edge")
            pin = Pin(name, direction, layer, rect)
            pin.edge = edge
            self.pins[name] = pin
        if columns is None:
            raise PinError(f"{self.path}: no column line")
        if not self.pins:
            raise PinError(f"{self.path}: no rows")


class View:
    """Signal pins of one level's abstract or DEF, and its die size."""

    def __init__(self):
        self.name = None
        self.units = None
        self.width = None
        self.height = None
        self.pins = {}
        self.supplies = []
        self.shapes = {}
        self.directions = {}


def natural_key(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


# LEF statements read, and those only recognized; every other statement in a macro fails the read
LEF_PIN_IGNORED = {"SHAPE", "MUSTJOIN", "NETEXPR", "SUPPLYSENSITIVITY", "GROUNDSENSITIVITY", "TAPERRULE", "PROPERTY"}
LEF_MACRO_IGNORED = {"CLASS", "FOREIGN", "ORIGIN", "SYMMETRY", "SITE", "PROPERTY", "EEQ", "LEQ", "SOURCE"}
LEF_TOP_IGNORED = {"VERSION", "BUSBITCHARS", "DIVIDERCHAR", "NAMESCASESENSITIVE", "DATABASE", "PROPERTYDEFINITIONS"}


def read_lef(path, macro=None):
    """Read the signal pins of one macro of a LEF abstract."""
    path = pathlib.Path(path)
    view = View()
    state = "top"
    pin = None
    layer = None
    use = None
    for number, raw in enumerate(path.read_text().splitlines(), 1):
        where = f"{path}:{number}"
        line = raw.split("#", 1)[0].strip()
        if not line:
            continue
        words = line.rstrip(";").split()
        keyword = words[0]
        if state == "top":
            if keyword == "UNITS":
                state = "units"
            elif keyword == "MACRO":
                if macro is None or words[1] == macro:
                    if view.name is not None:
                        raise PinError(f"{where}: a second macro {words[1]}")
                    view.name = words[1]
                    state = "macro"
                else:
                    skipped = words[1]
                    state = "skip"
            elif keyword == "END" and words[1:] == ["LIBRARY"]:
                state = "end"
            elif keyword not in LEF_TOP_IGNORED:
                raise PinError(f"{where}: unparsed line: {raw.strip()}")
        elif state == "units":
            if keyword == "DATABASE" and words[1] == "MICRONS":
                view.units = int(words[2])
            elif keyword == "END" and words[1:] == ["UNITS"]:
                state = "top"
            else:
                raise PinError(f"{where}: unparsed line: {raw.strip()}")
        elif state == "skip":
            if words == ["END", skipped]:
                state = "top"
        elif state == "macro":
            if keyword == "SIZE":
                if view.units is None:
                    raise PinError(f"{where}: SIZE before the database units")
                view.width = to_units(words[1], view.units, where)
                view.height = to_units(words[3], view.units, where)
            elif keyword == "PIN":
                pin = Pin(words[1], None, None, None)
                shapes = []
                use = "SIGNAL"
                state = "pin"
            elif keyword == "OBS":
                state = "obs"
            elif keyword == "END":
                if words[1:] != [view.name]:
                    raise PinError(f"{where}: unparsed line: {raw.strip()}")
                state = "top"
            elif keyword not in LEF_MACRO_IGNORED:
                raise PinError(f"{where}: unparsed line: {raw.strip()}")
        elif state == "pin":
            if keyword == "DIRECTION":
                pin.direction = words[1].lower()
            elif keyword == "USE":
                use = words[1]
            elif keyword == "PORT":
                state = "port"
            elif keyword == "END":
                if words[1:] != [pin.name]:
                    raise PinError(f"{where}: unparsed line: {raw.strip()}")
                if use in ("POWER", "GROUND"):
                    view.supplies.append(pin.name)
                else:
                    if pin.name in view.pins or pin.name in view.shapes:
                        raise PinError(f"{where}: pin {pin.name} twice")
                    view.shapes[pin.name] = shapes
                    view.directions[pin.name] = pin.direction
                    if len(shapes) == 1:
                        pin.layer, pin.rect = shapes[0]
                        view.pins[pin.name] = pin
                state = "macro"
            elif keyword not in LEF_PIN_IGNORED and not keyword.startswith("ANTENNA"):
                raise PinError(f"{where}: unparsed line: {raw.strip()}")
        elif state == "port":
            if keyword == "LAYER":
                layer = words[1]
            elif keyword == "RECT":
                values = words[1:]
                if values and values[0] == "MASK":
                    values = values[2:]
                if layer is None or len(values) != 4:
                    raise PinError(f"{where}: unparsed line: {raw.strip()}")
                x0, y0, x1, y1 = (to_units(value, view.units, where) for value in values)
                shapes.append((layer, (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))))
            elif keyword == "CLASS":
                pass
            elif keyword == "END":
                layer = None
                state = "pin"
            else:
                # polygons and vias are shapes that the table cannot hold
                raise PinError(f"{where}: unparsed line: {raw.strip()}")
        elif state == "obs":
            if keyword == "END":
                state = "macro"
            elif keyword not in ("LAYER", "RECT", "POLYGON", "VIA", "WIDTH", "SPACING", "DESIGNRULEWIDTH"):
                raise PinError(f"{where}: unparsed line: {raw.strip()}")
        elif state == "end":
            raise PinError(f"{where}: text after END LIBRARY: {raw.strip()}")
    if view.name is None:
        raise PinError(f"{path}: no macro{' ' + macro if macro else ''}")
    if state not in ("top", "end"):
        raise PinError(f"{path}: ends inside a {state} block")
    if view.width is None:
        raise PinError(f"{path}: macro {view.name} has no SIZE")
    return view


# DEF orientations as maps of a shape's offset from the pin's origin
ORIENTATIONS = {
    "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y), "W": lambda x, y: (-y, x), "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y), "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x),
}

DEF_POINT = r"\(\s*(-?\d+)\s+(-?\d+)\s*\)"
DEF_LAYER = re.compile(r"^LAYER\s+(\S+)(?:\s+MASK\s+\d+)?(?:\s+(?:SPACING|DESIGNRULEWIDTH)\s+\d+)?\s+"
                       + DEF_POINT + r"\s+" + DEF_POINT + r"$")
DEF_PLACEMENT = re.compile(r"^(FIXED|PLACED|COVER)\s+" + DEF_POINT + r"\s+(\S+)$")


def read_def(path):
    """Read the signal pins and the die of a DEF."""
    path = pathlib.Path(path)
    view = View()
    in_pins = False
    count = None
    statement = ""
    first = None
    with open(path) as handle:
        for number, raw in enumerate(handle, 1):
            line = raw.strip()
            if not in_pins:
                if line.startswith("DESIGN ") and view.name is None:
                    view.name = line.split()[1]
                elif line.startswith("UNITS DISTANCE MICRONS"):
                    view.units = int(line.split()[3])
                elif line.startswith("DIEAREA"):
                    points = [int(value) for value in re.findall(r"-?\d+", line)]
                    if len(points) != 4 or points[0] != 0 or points[1] != 0:
                        raise PinError(f"{path}:{number}: die area is not a rectangle from the origin: {line}")
                    view.width, view.height = points[2], points[3]
                elif line.startswith("PINS "):
                    count = int(line.split()[1])
                    in_pins = True
                continue
            if line == "END PINS":
                break
            if not statement:
                first = number
            statement += " " + line
            if line.endswith(";"):
                parse_def_pin(statement.strip().rstrip(";"), view, f"{path}:{first}")
                statement = ""
    if count is None:
        raise PinError(f"{path}: no PINS section")
    if not in_pins or statement:
        raise PinError(f"{path}: PINS section not closed")
    if view.units is None or view.width is None:
        raise PinError(f"{path}: no units or die area")
    found = len(view.shapes) + len(view.supplies)
    if found != count:
        raise PinError(f"{path}: PINS {count}, read {found}")
    return view


def parse_def_pin(statement, view, where):
    if not statement.startswith("- "):
        raise PinError(f"{where}: unparsed pin statement: {statement[:100]}")
    parts = [part.strip() for part in statement[2:].split(" + ")]
    name = parts[0]
    pin = Pin(name, None, None, None)
    use = "SIGNAL"
    shapes = []
    layers = []
    for part in parts[1:]:
        words = part.split()
        keyword = words[0]
        if keyword == "DIRECTION":
            pin.direction = words[1].lower()
        elif keyword == "USE":
            use = words[1]
        elif keyword in ("NET", "SPECIAL", "PORT"):
            continue
        elif keyword == "LAYER":
            match = DEF_LAYER.match(part)
            if not match:
                raise PinError(f"{where}: pin {name}: unparsed shape: {part}")
            layers.append((match.group(1), tuple(int(value) for value in match.group(2, 3, 4, 5))))
        elif keyword in ("FIXED", "PLACED", "COVER"):
            match = DEF_PLACEMENT.match(part)
            if not match or match.group(4) not in ORIENTATIONS:
                raise PinError(f"{where}: pin {name}: unparsed placement: {part}")
            origin_x, origin_y = int(match.group(2)), int(match.group(3))
            turn = ORIENTATIONS[match.group(4)]
            for layer, (x0, y0, x1, y1) in layers:
                ax, ay = turn(x0, y0)
                bx, by = turn(x1, y1)
                shapes.append((layer, (origin_x + min(ax, bx), origin_y + min(ay, by),
                                       origin_x + max(ax, bx), origin_y + max(ay, by))))
            layers = []
        else:
            raise PinError(f"{where}: pin {name}: unparsed part: {part}")
    if layers:
        raise PinError(f"{where}: pin {name} has a shape but no placement")
    if use in ("POWER", "GROUND"):
        view.supplies.append(name)
        return
    if name in view.pins or name in view.shapes:
        raise PinError(f"{where}: pin {name} twice")
    view.shapes[name] = shapes
    view.directions[name] = pin.direction
    if len(shapes) == 1:
        pin.layer, pin.rect = shapes[0]
        view.pins[name] = pin


def read_view(path, macro=None):
    suffix = pathlib.Path(path).suffix.lower()
    if suffix == ".lef":
        return read_lef(path, macro)
    if suffix == ".def":
        return read_def(path)
    raise PinError(f"{path}: neither a .lef nor a .def file")


def read_netlist_ports(path, module):
    """Return {port bit: direction} of one module of a structural Verilog netlist."""
    text = pathlib.Path(path).read_text()
    start = re.search(r"^\s*module\s+" + re.escape(module) + r"\b", text, re.M)
    if not start:
        raise PinError(f"{path}: no module {module}")
    end = text.find("endmodule", start.end())
    body = text[start.end():end]
    ports = {}
    for direction, high, low, names in re.findall(
            r"^\s*(input|output|inout)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s*)?([^;]+);", body, re.M):
        for name in (name.strip() for name in names.split(",")):
            if not re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name):
                raise PinError(f"{path}: unparsed port declaration {name!r} in {module}")
            if high == "":
                ports[name] = direction
            else:
                for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                    ports[f"{name}[{bit}]"] = direction
    if not ports:
        raise PinError(f"{path}: module {module} declares no port")
    return ports
