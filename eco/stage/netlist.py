# ---------------------------------------------------------------------------
# netlist.py : gate netlists, Liberty functions and DEF connectivity
# ---------------------------------------------------------------------------

import gzip
import re

# ---------------------------------------------------------------------------
# Liberty
# ---------------------------------------------------------------------------


class Cell:
    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.outputs = {}
        self.sequential = False
        self.clock_gate = False
        self.buses = {}


def _open(path):
    if path.endswith(".gz"):
        return gzip.open(path, "rt")
    return open(path)


def read_liberty(paths):
    """Cell name to Cell, with each output's function as a Python expression."""
    cells = {}
    for path in paths:
        with _open(path) as stream:
            text = stream.read()
        for match in re.finditer(r"\bcell\s*\(\s*\"?([\w$]+)\"?\s*\)\s*\{", text):
            body = _group_body(text, match.end() - 1)
            cell = Cell(match.group(1))
            cell.sequential = bool(re.search(r"\b(ff|latch|ff_bank|latch_bank)\s*\(", body))
            cell.clock_gate = "clock_gating_integrated_cell" in body
            for bus in re.finditer(r"\bbus\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
                bus_body = _group_body(body, bus.end() - 1)
                direction = re.search(r"\bdirection\s*:\s*(\w+)", bus_body)
                cell.buses[bus.group(1)] = direction.group(1) if direction else "input"
            for pin in re.finditer(r"\bpin\s*\(\s*\"?([\w\[\]]+)\"?\s*\)\s*\{", body):
                pin_body = _group_body(body, pin.end() - 1)
                direction = re.search(r"\bdirection\s*:\s*(\w+)", pin_body)
                direction = direction.group(1) if direction else "input"
                function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", pin_body)
                if direction == "output":
                    cell.outputs[pin.group(1)] = function.group(1) if function else None
                elif direction == "input":
                    cell.inputs.append(pin.group(1))
            cells.setdefault(cell.name, cell)
    return cells


def _group_body(text, brace):
    depth = 0
    for index in range(brace, len(text)):
        char = text[index]
        if char == "{":
            depth += 1
        elif char == "}":
            depth -= 1
            if depth == 0:
                return text[brace + 1:index]
    raise ValueError("unbalanced group in Liberty")


def python_function(function, pins):
    """A Liberty function as a Python expression over pin names."""
    expression = function.replace("!", " ~ ").replace("*", " & ").replace("+", " | ")
    expression = re.sub(r"\b1\b", " ONES ", expression)
    expression = re.sub(r"\b0\b", " 0 ", expression)
    for name in re.findall(r"[A-Za-z_]\w*", expression):
        if name != "ONES" and name not in pins:
            raise ValueError("function %r names %s, not a pin" % (function, name))
    return expression


def verilog_function(function):
    return function.replace("!", "~").replace("*", "&").replace("+", "|")


# ---------------------------------------------------------------------------
# Verilog netlist
# ---------------------------------------------------------------------------


class Netlist:
    def __init__(self):
        self.top = None
        self.inputs = []
        self.outputs = []
        self.instances = {}


def _bits(declaration):
    match = re.match(r"\s*(input|output|wire)\s*(\[(\d+):(\d+)\])?\s*(.*)", declaration, re.S)
    kind, msb, lsb, names = match.group(1), match.group(3), match.group(4), match.group(5)
    result = []
    for name in [part.strip() for part in names.split(",") if part.strip()]:
        if msb is None:
            result.append(name)
        else:
            high, low = int(msb), int(lsb)
            step = -1 if high >= low else 1
            result.extend("%s[%d]" % (name, bit) for bit in range(high, low + step, step))
    return kind, result


def _net_list(expression):
    expression = expression.strip()
    if expression.startswith("{"):
        parts = [part.strip() for part in expression[1:-1].split(",")]
        return [_net_name(part) for part in parts]
    return [_net_name(expression)]


def _net_name(text):
    text = text.strip()
    if text.startswith("\\"):
        return text[1:].split()[0]
    if re.match(r"\d+'b[01]$", text):
        return text
    return text


def read_netlist(path):
    """Flat gate netlist: ports, and instance name to (master, {pin: [nets]})."""
    netlist = Netlist()
    with open(path) as stream:
        text = stream.read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    module = re.search(r"\bmodule\s+(\S+)\s*\(", text)
    netlist.top = module.group(1)
    body = text[module.end():text.rindex("endmodule")]
    body = body[body.index(";") + 1:]
    for statement in _statements(body):
        statement = statement.strip()
        if not statement:
            continue
        word = statement.split(None, 1)[0]
        if word in ("input", "output"):
            kind, bits = _bits(statement)
            (netlist.inputs if kind == "input" else netlist.outputs).extend(bits)
            continue
        if word == "wire":
            continue
        if word == "assign":
            raise ValueError("assign statements are not read: %s" % statement[:80])
        match = re.match(r"(\S+)\s+(\\\S+\s|\S+)\s*\((.*)\)\s*$", statement, re.S)
        if not match:
            raise ValueError("unparsed statement: %s" % statement[:120])
        master, name, connections = match.group(1), match.group(2).strip(), match.group(3)
        if name.startswith("\\"):
            name = name[1:]
        pins = {}
        for pin in re.finditer(r"\.(\w+)\s*\(((?:[^()]|\([^()]*\))*)\)", connections):
            if pin.group(2).strip():
                pins[pin.group(1)] = _net_list(pin.group(2))
        netlist.instances[name] = (master, pins)
    return netlist


def _statements(body):
    statement = []
    in_escape = False
    for char in body:
        if in_escape:
            statement.append(char)
            if char.isspace():
                in_escape = False
            continue
        if char == "\\":
            in_escape = True
            statement.append(char)
            continue
        if char == ";":
            yield "".join(statement)
            statement = []
        else:
            statement.append(char)


def register_key(name):
    """A register's name without the synthesis suffix ($_DFF_P_ and the like)."""
    return re.sub(r"\$_\w+_$", "", name)


# ---------------------------------------------------------------------------
# DEF connectivity and placement
# ---------------------------------------------------------------------------


class Layout:
    def __init__(self):
        self.dbu = 1000
        self.components = {}
        self.pins = {}
        self.nets = {}
        self.pin_net = {}


def _def_name(text):
    return text.replace("\\", "")


def read_def(path):
    """Components with masters and places, pins, and nets with their pins."""
    layout = Layout()
    section = None
    statement = []
    with open(path) as stream:
        for line in stream:
            stripped = line.strip()
            if section is None:
                if stripped.startswith("UNITS DISTANCE MICRONS"):
                    layout.dbu = int(stripped.split()[3])
                for name in ("COMPONENTS", "PINS", "NETS"):
                    if stripped.startswith(name + " "):
                        section = name
                continue
            if stripped.startswith("END "):
                section = None
                continue
            statement.append(stripped)
            if not stripped.endswith(";"):
                continue
            text = " ".join(statement)
            statement = []
            if section == "COMPONENTS":
                match = re.match(r"- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", text)
                if match:
                    layout.components[_def_name(match.group(1))] = (
                        match.group(2), int(match.group(3)), int(match.group(4)), match.group(5))
            elif section == "PINS":
                match = re.match(r"- (\S+) \+ NET (\S+)", text)
                place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", text)
                if match:
                    layout.pins[_def_name(match.group(1))] = (
                        _def_name(match.group(2)), (int(place.group(1)), int(place.group(2))) if place else None)
            elif section == "NETS":
                match = re.match(r"- (\S+)", text)
                name = _def_name(match.group(1))
                head = text.split(" + ")[0]
                members = re.findall(r"\( (\S+) (\S+) \)", head)
                layout.nets[name] = [(_def_name(inst), _def_name(pin)) for inst, pin in members]
                for inst, pin in layout.nets[name]:
                    layout.pin_net[(inst, pin)] = name
    return layout
