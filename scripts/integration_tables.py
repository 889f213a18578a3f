#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# integration_tables.py : pin, supply and scan tables from a layout
# ---------------------------------------------------------------------------

import argparse
import hashlib
import os
import re
import sys

# Straps of one rail closer than this belong to one bump pad.
PAD_GROUP_GAP_UM = 10.0

EDGE_ORDER = ["west", "north", "east", "south", "notch west", "notch south",
              "notch east", "notch north"]
OPPOSITE = {"west": "east", "east": "west", "north": "south", "south": "north"}


class InputError(Exception):
    pass


def fail(message):
    print(f"integration_tables: FAIL {message}", file=sys.stderr)
    sys.exit(1)


def open_input(path):
    if not os.path.isfile(path):
        raise InputError(f"{path} not found")
    return open(path, encoding="utf-8", errors="strict")


def digest(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            hasher.update(block)
    return hasher.hexdigest()


def unescape(name):
    return name.replace("\\", "")


# ---------------------------------------------------------------------------
# DEF
# ---------------------------------------------------------------------------

def transform(x, y, orient):
    table = {
        "N": (x, y), "S": (-x, -y), "W": (-y, x), "E": (y, -x),
        "FN": (-x, y), "FS": (x, -y), "FW": (y, x), "FE": (-y, -x),
    }
    if orient not in table:
        raise ValueError(f"orientation {orient}")
    return table[orient]


def parse_point(tokens, index):
    if tokens[index] != "(" or tokens[index + 3] != ")":
        raise ValueError("point expected")
    return int(tokens[index + 1]), int(tokens[index + 2]), index + 4


def parse_pin(tokens):
    # - NAME + NET NET [+ SPECIAL] + DIRECTION D + USE U
    #   { + PORT } { + LAYER L [MASK n] [SPACING d | DESIGNRULEWIDTH d] pt pt }
    #   { + FIXED | PLACED | COVER pt ORIENT }
    if len(tokens) < 2 or tokens[0] != "-":
        raise ValueError("pin statement must start with '- name'")
    pin = {"name": unescape(tokens[1]), "use": "SIGNAL", "direction": "", "ports": []}
    port = None
    index = 2
    while index < len(tokens):
        if tokens[index] != "+":
            raise ValueError(f"'+' expected before '{tokens[index]}'")
        keyword = tokens[index + 1]
        index += 2
        if keyword in ("NET", "DIRECTION", "USE"):
            value = tokens[index]
            index += 1
            if keyword == "USE":
                pin["use"] = value
            elif keyword == "DIRECTION":
                pin["direction"] = value
        elif keyword == "SPECIAL":
            continue
        elif keyword == "PORT":
            port = {"shapes": [], "origin": None}
            pin["ports"].append(port)
        elif keyword == "LAYER":
            if port is None:
                port = {"shapes": [], "origin": None}
                pin["ports"].append(port)
            layer = tokens[index]
            index += 1
            while tokens[index] in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                index += 2
            x0, y0, index = parse_point(tokens, index)
            x1, y1, index = parse_point(tokens, index)
            port["shapes"].append((layer, x0, y0, x1, y1))
        elif keyword in ("FIXED", "PLACED", "COVER"):
            if port is None:
                port = {"shapes": [], "origin": None}
                pin["ports"].append(port)
            x, y, index = parse_point(tokens, index)
            port["origin"] = (x, y, tokens[index])
            index += 1
        else:
            raise ValueError(f"unexpected '+ {keyword}'")

    shapes = []
    for port in pin["ports"]:
        if port["origin"] is None:
            raise ValueError("pin is not placed")
        ox, oy, orient = port["origin"]
        for layer, x0, y0, x1, y1 in port["shapes"]:
            ax, ay = transform(x0, y0, orient)
            bx, by = transform(x1, y1, orient)
            shapes.append((layer, ox + min(ax, bx), oy + min(ay, by), ox + max(ax, bx), oy + max(ay, by)))
    if not shapes:
        raise ValueError("pin has no shape")
    pin["shapes"] = shapes
    return pin


def tokenize(text):
    return text.replace("(", " ( ").replace(")", " ) ").split()


def read_def(path):
    design = {"units": None, "die": None, "pins": [], "components": set(), "name": None}
    section = None
    declared = {}
    statement = []
    statement_line = 0
    with open_input(path) as stream:
        for number, line in enumerate(stream, 1):
            text = line.strip()
            where = f"{path}:{number}"
            if section is None:
                if text.startswith("DESIGN "):
                    design["name"] = text.split()[1]
                elif text.startswith("UNITS DISTANCE MICRONS"):
                    try:
                        design["units"] = int(text.split()[3])
                    except (IndexError, ValueError):
                        raise InputError(f"{where}: unparsed line: {text}")
                elif text.startswith("DIEAREA"):
                    tokens = tokenize(text)
                    try:
                        if tokens[-1] != ";":
                            raise ValueError
                        points = []
                        index = 1
                        while tokens[index] == "(":
                            x, y, index = parse_point(tokens, index)
                            points.append((x, y))
                        if tokens[index] != ";":
                            raise ValueError
                    except (IndexError, ValueError):
                        raise InputError(f"{where}: unparsed line: {text}")
                    design["die"] = points
                elif re.match(r"^(PINS|COMPONENTS) \d+ ;$", text):
                    section = text.split()[0]
                    declared[section] = int(text.split()[1])
                continue

            if text == f"END {section}":
                if statement:
                    raise InputError(f"{path}:{statement_line}: statement without ';'")
                section = None
                continue

            if section == "COMPONENTS":
                if text.startswith("- "):
                    fields = text.split()
                    if len(fields) < 3:
                        raise InputError(f"{where}: unparsed line: {text}")
                    design["components"].add(unescape(fields[1]))
                elif not text.startswith("+") and text not in ("", ";"):
                    raise InputError(f"{where}: unparsed line: {text}")
                continue

            if not statement:
                if not text.startswith("- "):
                    raise InputError(f"{where}: unparsed line: {text}")
                statement_line = number
            statement.extend(tokenize(text))
            if statement[-1] == ";":
                try:
                    design["pins"].append(parse_pin(statement[:-1]))
                except (IndexError, ValueError) as error:
                    raise InputError(f"{path}:{statement_line}: unparsed pin statement ({error})")
                statement = []

    if section is not None:
        raise InputError(f"{path}: {section} has no END")
    for key, label in (("units", "UNITS"), ("die", "DIEAREA"), ("name", "DESIGN")):
        if design[key] is None:
            raise InputError(f"{path}: no {label} line")
    if "PINS" not in declared:
        raise InputError(f"{path}: no PINS section")
    if len(design["pins"]) != declared["PINS"]:
        raise InputError(f"{path}: {len(design['pins'])} pins read, PINS declares {declared['PINS']}")
    if "COMPONENTS" not in declared:
        raise InputError(f"{path}: no COMPONENTS section")
    if len(design["components"]) != declared["COMPONENTS"]:
        raise InputError(f"{path}: {len(design['components'])} components read, "
                         f"COMPONENTS declares {declared['COMPONENTS']}")
    return design


# ---------------------------------------------------------------------------
# Outline and edges
# ---------------------------------------------------------------------------

def polygon(points):
    if len(points) == 2:
        (x0, y0), (x1, y1) = points
        return [(x0, y0), (x0, y1), (x1, y1), (x1, y0)]
    return points


def inside(points, x, y):
    crossings = 0
    for index in range(len(points)):
        x0, y0 = points[index]
        x1, y1 = points[(index + 1) % len(points)]
        if (y0 > y) != (y1 > y):
            if x < x0 + (y - y0) * (x1 - x0) / (y1 - y0):
                crossings += 1
    return crossings % 2 == 1


def area(points):
    total = 0
    for index in range(len(points)):
        x0, y0 = points[index]
        x1, y1 = points[(index + 1) % len(points)]
        total += x0 * y1 - x1 * y0
    return abs(total) / 2


def edges_of(points):
    xs = [x for x, _ in points]
    ys = [y for _, y in points]
    box = (min(xs), min(ys), max(xs), max(ys))
    edges = []
    for index in range(len(points)):
        x0, y0 = points[index]
        x1, y1 = points[(index + 1) % len(points)]
        if x0 == x1:
            vertical = True
            at, low, high = x0, min(y0, y1), max(y0, y1)
            middle = (low + high) / 2
            outward = "east" if inside(points, at - 0.5, middle) else "west"
        elif y0 == y1:
            vertical = False
            at, low, high = y0, min(x0, x1), max(x0, x1)
            middle = (low + high) / 2
            outward = "north" if inside(points, middle, at - 0.5) else "south"
        else:
            raise InputError("DIEAREA is not rectilinear")
        outer = {"west": box[0], "south": box[1], "east": box[2], "north": box[3]}[outward] == at
        name = outward if outer else "notch " + OPPOSITE[outward]
        edges.append({"name": name, "vertical": vertical, "at": at, "low": low, "high": high})

    seen = {}
    for edge in edges:
        seen[edge["name"]] = seen.get(edge["name"], 0) + 1
        if seen[edge["name"]] > 1:
            edge["name"] += f" {seen[edge['name']]}"
    return edges


def pin_edge(box, edges):
    x0, y0, x1, y1 = box
    for edge in edges:
        if edge["vertical"]:
            if edge["at"] in (x0, x1) and edge["low"] <= y0 and y1 <= edge["high"]:
                return edge, (y0 + y1) / 2
        elif edge["at"] in (y0, y1) and edge["low"] <= x0 and x1 <= edge["high"]:
            return edge, (x0 + x1) / 2
    return None, None


def outline_tables(points, units):
    xs = [x for x, _ in points]
    ys = [y for _, y in points]
    box = (min(xs), min(ys), max(xs), max(ys))
    rows = [("Bounding box (W x H)", f"{um(box[2] - box[0], units)} x {um(box[3] - box[1], units)} um"),
            ("Area of the outline", f"{area(points) / units / units:,.1f} um2")]

    # The notch runs from the one vertex inside the bounding box to the
    # corner of the box that lies outside the outline.
    inner = [(x, y) for x, y in points if box[0] < x < box[2] and box[1] < y < box[3]]
    outer = [(x, y) for x in (box[0], box[2]) for y in (box[1], box[3])
             if not inside(points, x + (0.5 if x == box[0] else -0.5), y + (0.5 if y == box[1] else -0.5))]
    if len(inner) == 1 and len(outer) == 1:
        (cx, cy), (ox, oy) = inner[0], outer[0]
        rows.append(("Notch (W x H)", f"{um(abs(ox - cx), units)} x {um(abs(oy - cy), units)} um"))
        rows.append(("Notch, x", f"{um(min(cx, ox), units)} to {um(max(cx, ox), units)} um"))
        rows.append(("Notch, y", f"{um(min(cy, oy), units)} to {um(max(cy, oy), units)} um"))
        rows.append(("Inner corner of the notch", f"({um(cx, units)}, {um(cy, units)}) um"))
    return rows


# ---------------------------------------------------------------------------
# Scan chains
# ---------------------------------------------------------------------------

def read_chains(path):
    chains = []
    header = re.compile(r"^chain (\d+) (\S+) (\d+) (\S+) (\S+)$")
    with open_input(path) as stream:
        for number, line in enumerate(stream, 1):
            text = line.rstrip("\n")
            stripped = text.strip()
            if not stripped or stripped.startswith("#"):
                continue
            match = header.match(stripped)
            if match and not text.startswith(" "):
                chains.append({"index": int(match.group(1)), "clock": match.group(2),
                               "length": int(match.group(3)), "scan_in": match.group(4),
                               "scan_out": match.group(5), "flops": [], "line": number})
            elif text.startswith("  ") and len(stripped.split()) == 1 and chains:
                chains[-1]["flops"].append(stripped)
            else:
                raise InputError(f"{path}:{number}: unparsed line: {stripped}")
    if not chains:
        raise InputError(f"{path}: no chain")
    seen = set()
    for chain in chains:
        if chain["index"] in seen:
            raise InputError(f"{path}:{chain['line']}: chain {chain['index']} listed twice")
        seen.add(chain["index"])
        if len(chain["flops"]) != chain["length"]:
            raise InputError(f"{path}:{chain['line']}: chain {chain['index']} gives length "
                             f"{chain['length']} and lists {len(chain['flops'])} flops")
    return sorted(chains, key=lambda chain: chain["index"])


# ---------------------------------------------------------------------------
# Tables
# ---------------------------------------------------------------------------

def um(value, units):
    return f"{value / units:.3f}"


def table(title, header, rows):
    columns = list(zip(*([header] + [list(row) for row in rows])))
    widths = [max(len(str(cell)) for cell in column) for column in columns]
    rule = "   " + " ".join("=" * width for width in widths)

    def line(cells):
        return ("   " + " ".join(str(cell).ljust(width) for cell, width in zip(cells, widths))).rstrip()

    out = [f".. table:: {title}", "", rule, line(header), rule]
    out += [line(row) for row in rows]
    out += [rule, ""]
    return out


def bus_ranges(names):
    groups = {}
    order = []
    for name in names:
        match = re.match(r"^(.*)\[(\d+)\]$", name)
        base, bit = (match.group(1), int(match.group(2))) if match else (name, None)
        if base not in groups:
            groups[base] = []
            order.append(base)
        groups[base].append(bit)
    parts = []
    for base in order:
        bits = groups[base]
        if bits == [None]:
            parts.append(base)
            continue
        bits = sorted(bit for bit in bits if bit is not None)
        runs = []
        start = previous = bits[0]
        for bit in bits[1:]:
            if bit != previous + 1:
                runs.append((start, previous))
                start = bit
            previous = bit
        runs.append((start, previous))
        for low, high in reversed(runs):
            parts.append(f"{base}[{high}]" if low == high else f"{base}[{high}:{low}]")
    return parts


def marker(name, lines):
    return [f".. begin {name}", ""] + lines + [f".. end {name}", ""]


def build(def_path, chains_path, shown_def, shown_chains):
    design = read_def(def_path)
    chains = read_chains(chains_path)
    units = design["units"]
    points = polygon(design["die"])
    edges = edges_of(points)

    # Pins by edge
    signal = []
    supply = []
    for pin in design["pins"]:
        if pin["use"] in ("POWER", "GROUND"):
            supply.append(pin)
            continue
        left = min(shape[1] for shape in pin["shapes"])
        bottom = min(shape[2] for shape in pin["shapes"])
        right = max(shape[3] for shape in pin["shapes"])
        top = max(shape[4] for shape in pin["shapes"])
        edge, position = pin_edge((left, bottom, right, top), edges)
        if edge is None:
            raise InputError(f"{def_path}: pin {pin['name']} lies on no edge of the outline")
        layers = sorted({shape[0] for shape in pin["shapes"]})
        signal.append({"name": pin["name"], "edge": edge["name"], "layer": "/".join(layers),
                       "position": position, "vertical": edge["vertical"],
                       "depth": (right - left) if edge["vertical"] else (top - bottom)})
    if not signal:
        raise InputError(f"{def_path}: no signal pin")
    by_name = {pin["name"]: pin for pin in signal}

    def edge_rank(name):
        base = re.sub(r" \d+$", "", name)
        return (EDGE_ORDER.index(base) if base in EDGE_ORDER else len(EDGE_ORDER), name)

    groups = {}
    for pin in signal:
        groups.setdefault((pin["edge"], pin["layer"]), []).append(pin)

    edge_rows = []
    port_rows = []
    for key in sorted(groups, key=lambda key: (edge_rank(key[0]), key[1])):
        pins = sorted(groups[key], key=lambda pin: pin["position"])
        positions = [pin["position"] for pin in pins]
        gaps = [b - a for a, b in zip(positions, positions[1:])]
        axis = "y" if pins[0]["vertical"] else "x"
        depth = max(pin["depth"] for pin in pins)
        edge_rows.append((key[0], key[1], axis, len(pins), um(positions[0], units), um(positions[-1], units),
                          um(min(gaps), units) if gaps else "-", um(depth, units)))

        # Runs of one interface along the edge, in order of position
        runs = []
        for pin in pins:
            base = re.sub(r"\[\d+\]$", "", pin["name"])
            if runs and runs[-1]["base"] == base:
                runs[-1]["pins"].append(pin)
            else:
                runs.append({"base": base, "pins": [pin]})
        for run in runs:
            names = [pin["name"] for pin in run["pins"]]
            port_rows.append((key[0], key[1], ", ".join(bus_ranges(names)), len(names),
                              um(run["pins"][0]["position"], units), um(run["pins"][-1]["position"], units)))

    # Supply straps grouped under their pads
    supply_rows = []
    for pin in sorted(supply, key=lambda pin: pin["name"]):
        straps = sorted(pin["shapes"], key=lambda shape: (shape[1], shape[2]))
        clusters = []
        for shape in straps:
            centre = (shape[1] + shape[3]) / 2
            if clusters and centre - clusters[-1][-1][0] <= PAD_GROUP_GAP_UM * units:
                clusters[-1].append((centre, shape))
            else:
                clusters.append([(centre, shape)])
        for cluster in clusters:
            centre = um((cluster[0][0] + cluster[-1][0]) / 2, units)
            spans = {}
            for strap_centre, shape in cluster:
                spans.setdefault((shape[2], shape[4]), []).append((strap_centre, shape))
            for (low, high), members in sorted(spans.items()):
                layers = "/".join(sorted({shape[0] for _, shape in members}))
                widths = "/".join(um(width, units) for width in
                                  sorted({min(shape[3] - shape[1], shape[4] - shape[2]) for _, shape in members}))
                supply_rows.append((pin["name"], layers, centre, len(members), widths,
                                    ", ".join(um(strap_centre, units) for strap_centre, _ in members),
                                    f"{um(low, units)} to {um(high, units)}"))
    if not supply_rows:
        raise InputError(f"{def_path}: no supply pin")

    # Scan chains against the layout
    chain_rows = []
    flops = 0
    for chain in chains:
        for port in (chain["scan_in"], chain["scan_out"]):
            if port not in by_name:
                raise InputError(f"{chains_path}: chain {chain['index']}: port {port} is not a pin of {def_path}")
        missing = [flop for flop in chain["flops"] if flop not in design["components"]]
        if missing:
            raise InputError(f"{chains_path}: chain {chain['index']}: {len(missing)} flops are not in "
                             f"{def_path}, first {missing[0]}")
        flops += chain["length"]
        scan_in = by_name[chain["scan_in"]]
        scan_out = by_name[chain["scan_out"]]
        chain_rows.append((chain["index"], chain["clock"], chain["length"],
                           f"{scan_in['edge']} {um(scan_in['position'], units)}",
                           f"{scan_out['edge']} {um(scan_out['position'], units)}",
                           chain["flops"][0], chain["flops"][-1]))

    # Document
    out = [
        "..",
        "   --------------------------------------------------------------------------",
        "   integration_tables.rst : layout figures for tile integration",
        "   --------------------------------------------------------------------------",
        "",
        "   Generated by scripts/integration_tables.py (make integration-tables), not",
        "   edited by hand. Inputs:",
        f"   {shown_def} (sha256 {digest(def_path)[:16]})",
        f"   {shown_chains} (sha256 {digest(chains_path)[:16]})",
        "",
    ]

    out += marker("outline", [
        f"The outline of design ``{design['name']}`` in the layout is given below, in um from the",
        "lower left corner of the bounding box.",
        "",
    ] + table("Outline", ["Figure", "Value"], outline_tables(points, units)))

    out += marker("edges", [
        f"The {len(signal)} signal pins are listed below by edge and layer. Positions are",
        "pin centres along the edge, and the depth is how far a pin reaches into",
        "the block from the edge.",
        "",
    ] + table("Signal pins by edge and layer",
              ["Edge", "Layer", "Axis", "Pins", "First (um)", "Last (um)", "Min. pitch (um)", "Depth (um)"],
              edge_rows))

    out += marker("ports", [
        "The ports lie along each edge in the order below, from the lowest",
        "coordinate to the highest.",
        "",
    ] + table("Ports along each edge",
              ["Edge", "Layer", "Ports", "Pins", "From (um)", "To (um)"], port_rows))

    out += marker("supply", [
        "The supply pins are the straps listed below. Straps less than",
        f"{PAD_GROUP_GAP_UM:g} um apart form one group, as they lie under one bump pad, and",
        "a group is split where its straps end at different heights.",
        "",
    ] + table("Supply pins",
              ["Rail", "Layer", "Group x (um)", "Straps", "Width (um)", "Strap x (um)", "y span (um)"],
              supply_rows))

    out += marker("chains", [
        f"The {len(chains)} scan chains hold {flops:,} scan flops. The scan ports are given by",
        "edge and position, and the registers by their instance names.",
        "",
    ] + table("Scan chains",
              ["Chain", "Clock", "Length", "scan_in at", "scan_out at", "First register", "Last register"],
              chain_rows))

    return "\n".join(out).rstrip() + "\n"


def shown(path):
    relative = os.path.relpath(os.path.abspath(path), os.getcwd())
    return path if relative.startswith("..") else relative


def main():
    parser = argparse.ArgumentParser(description="Pin, supply and scan tables of a routed layout.")
    parser.add_argument("--def", dest="def_path", required=True, help="final DEF of the layout")
    parser.add_argument("--chains", required=True, help="scan chain file written by the flow")
    parser.add_argument("--out", required=True, help="reStructuredText file to write")
    args = parser.parse_args()

    try:
        text = build(args.def_path, args.chains, shown(args.def_path), shown(args.chains))
    except InputError as error:
        fail(str(error))
    except UnicodeDecodeError as error:
        fail(f"input is not text: {error}")

    temporary = args.out + ".new"
    with open(temporary, "w", encoding="utf-8") as stream:
        stream.write(text)
    os.replace(temporary, args.out)
    print(f"integration_tables: wrote {args.out}")


if __name__ == "__main__":
    main()
