# ---------------------------------------------------------------------------
# liberty_margin.py : abstract tables raised to the timed arcs, guarded
# ---------------------------------------------------------------------------

import argparse
import bisect
import math
import re
import sys


def fail(message):
    print(f"liberty_margin: FAIL {message}")
    sys.exit(1)


def read_text(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")


def numbers(text):
    return [float(word) for word in re.findall(r"-?\d+(?:\.\d+)?(?:e-?\d+)?", text)]


def closing_brace(text, start):
    depth = 0
    for index in range(text.index("{", start), len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index
    fail("unbalanced braces")


# ---------------------------------------------------------------------------
# Liberty tables
# ---------------------------------------------------------------------------

def read_templates(text):
    templates = {}
    for match in re.finditer(r"lu_table_template\((\w+)\) \{(.*?)\}", text, re.S):
        body = match.group(2)
        variables = dict(re.findall(r"variable_(\d) : (\w+);", body))
        indices = {number: numbers(values) for number, values in re.findall(r'index_(\d)\("([^"]*)"\)', body)}
        templates[match.group(1)] = [(variables[number], indices[number]) for number in sorted(variables)]
    return templates


class Table:
    def __init__(self, template, axes, values, span):
        self.template = template
        self.axes = axes
        self.values = values
        self.span = span

    def lookup(self, point):
        if len(self.axes) == 1:
            return interpolate(self.axes[0][1], self.values[0], point[self.axes[0][0]])
        rows = [interpolate(self.axes[1][1], row, point[self.axes[1][0]]) for row in self.values]
        return interpolate(self.axes[0][1], rows, point[self.axes[0][0]])


# Linear between the two nearest indices and beyond the last, as the timer does.
def interpolate(index, values, value):
    if len(index) == 1:
        return values[0]
    upper = min(max(bisect.bisect_left(index, value), 1), len(index) - 1)
    low, high = index[upper - 1], index[upper]
    return values[upper - 1] + (values[upper] - values[upper - 1]) * (value - low) / (high - low)


def read_pins(text, templates):
    pins = {}
    for match in re.finditer(r'\n    pin\("([^"]+)"\) \{', text):
        end = closing_brace(text, match.start() + 1)
        block = text[match.end():end]
        capacitance = re.search(r"\n      capacitance : (\S+);", block)
        groups = []
        for timing in re.finditer(r"\n      timing\(\) \{", block):
            group_end = closing_brace(block, timing.start() + 1)
            body = block[timing.end():group_end]
            related = re.search(r'related_pin : "([^"]+)";', body)
            kind = re.search(r"timing_type : (\w+);", body)
            tables = {}
            for table in re.finditer(r"(\w+)\((\w+)\) \{\s*values\((.*?)\);\s*\}", body, re.S):
                name, template = table.group(1), table.group(2)
                rows = [numbers(row) for row in re.findall(r'"([^"]*)"', table.group(3))]
                axes = templates.get(template, [])
                if template != "scalar" and not axes:
                    fail(f"pin {match.group(1)}: no template {template}")
                offset = match.end() + timing.end() + table.start(3)
                tables[name] = Table(template, axes, rows, (offset, offset + len(table.group(3))))
            groups.append({"related": related.group(1) if related else None,
                           "kind": kind.group(1) if kind else "combinational",
                           "early": "sdf_cond" in body, "tables": tables})
        pins[match.group(1)] = {"capacitance": float(capacitance.group(1)) if capacitance else 0.0,
                                "groups": groups}
    if not pins:
        fail("no pins")
    return pins


def format_values(rows):
    return ",\\\n ".join('"' + ",".join(f"{value:.2f}".rstrip("0").rstrip(".") for value in row) + '"'
                         for row in rows)


# ---------------------------------------------------------------------------
# Timed arcs
# ---------------------------------------------------------------------------

# Constraints must not lie below the timed value and late delays not below
# it, early delays not above it.
ARC = {
    "setup": ("setup_rising", None, 1),
    "hold": ("hold_rising", None, 1),
    "late": ("rising_edge", False, 1),
    "early": ("rising_edge", True, -1),
}
TABLE = {
    ("setup", "rise"): "rise_constraint", ("setup", "fall"): "fall_constraint",
    ("hold", "rise"): "rise_constraint", ("hold", "fall"): "fall_constraint",
    ("late", "rise"): "cell_rise", ("late", "fall"): "cell_fall",
    ("early", "rise"): "cell_rise", ("early", "fall"): "cell_fall",
}


def read_timed(path):
    lines = read_text(path).splitlines()
    if not lines or not lines[0].startswith("# port arcs of "):
        fail(f"{path}: no header")
    rows = []
    for number, line in enumerate(lines[1:], 2):
        words = line.split()
        if len(words) != 6 or words[1] not in ARC or words[2] not in ("rise", "fall"):
            fail(f"{path}:{number}: unparsed line: {line}")
        try:
            rows.append((words[0], words[1], words[2], float(words[3]), float(words[4]), float(words[5])))
        except ValueError:
            fail(f"{path}:{number}: unparsed value: {line}")
    if not rows:
        fail(f"{path}: no arcs")
    return rows


def find_table(pin, kind, transition):
    timing_type, early, _ = ARC[kind]
    for group in pin["groups"]:
        if group["kind"] == timing_type and (early is None or group["early"] == early):
            table = group["tables"].get(TABLE[(kind, transition)])
            if table is not None:
                return table
    return None


def apply(args):
    text = read_text(args.model)
    templates = read_templates(text)
    pins = read_pins(text, templates)
    needs = {}
    for port, kind, transition, clock_slew, second, value in read_timed(args.timed):
        if port not in pins:
            fail(f"{args.timed}: port {port} is not in the model")
        pin = pins[port]
        table = find_table(pin, kind, transition)
        if table is None:
            fail(f"{port}: the model has no {kind} {transition} arc, which the block times")
        if kind in ("setup", "hold"):
            point = {"related_pin_transition": clock_slew, "constrained_pin_transition": second}
        else:
            point = {"input_net_transition": clock_slew, "total_output_net_capacitance": second + pin["capacitance"]}
        if any(variable not in point for variable, _ in table.axes):
            fail(f"{port}: {kind} {transition} table has variables "
                 f"{', '.join(variable for variable, _ in table.axes)}")
        shortfall = ARC[kind][2] * (value - table.lookup(point))
        key = (port, kind, transition)
        if key not in needs or shortfall > needs[key][0]:
            needs[key] = (shortfall, table)

    edits = []
    summary = {}
    for (port, kind, transition), (shortfall, table) in needs.items():
        guard = args.guards.get(kind, 0.0)
        if shortfall <= 0 and guard <= 0:
            continue
        step = (math.ceil(max(shortfall, 0.0) * 100 - 1e-9) / 100 + guard) * ARC[kind][2]
        rows = [[value + step for value in row] for row in table.values]
        edits.append((table.span, format_values(rows)))
        if shortfall <= 0:
            continue
        count, worst, worst_port = summary.get(kind, (0, 0.0, None))
        summary[kind] = (count + 1, max(worst, shortfall), port if shortfall > worst else worst_port)

    # Combinational arcs (hresetn to hreadyout and hresp) are not timed
    # through a clock, so they carry the late and early guards alone.
    combinational = 0
    for pin in pins.values():
        for group in pin["groups"]:
            if group["kind"] != "combinational":
                continue
            step = -args.guards.get("early", 0.0) if group["early"] else args.guards.get("late", 0.0)
            for name in ("cell_rise", "cell_fall"):
                table = group["tables"].get(name)
                if table is None or step == 0:
                    continue
                rows = [[value + step for value in row] for row in table.values]
                edits.append((table.span, format_values(rows)))
                combinational += 1

    for (start, end), replacement in sorted(edits, reverse=True):
        text = text[:start] + replacement + text[end:]
    with open(args.out, "w") as handle:
        handle.write(text)

    for kind in ARC:
        count, worst, port = summary.get(kind, (0, 0.0, None))
        timed = sum(1 for key in needs if key[1] == kind)
        detail = f", worst {worst:.2f} ps at {port}" if count else ""
        print(f"liberty_margin: {kind}: {count} of {timed} tables moved{detail}")
    for kind, guard in sorted(args.guards.items()):
        tables = sum(1 for key in needs if key[1] == kind)
        print(f"liberty_margin: {kind}: all {tables} tables carry {guard:.2f} ps more")
    print(f"liberty_margin: combinational: {combinational} delay tables carry the late or early guard")


# KIND=PS, one for each kind of arc that carries a guard
def guard(text):
    kind, _, value = text.partition("=")
    if kind not in ARC:
        raise argparse.ArgumentTypeError(f"no arc kind {kind}")
    try:
        return kind, float(value)
    except ValueError:
        raise argparse.ArgumentTypeError(f"no guard in {text}")


parser = argparse.ArgumentParser()
parser.add_argument("--model", required=True)
parser.add_argument("--timed", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--guard", type=guard, action="append", default=[])
arguments = parser.parse_args()
arguments.guards = dict(arguments.guard)
apply(arguments)
