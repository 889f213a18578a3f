# ---------------------------------------------------------------------------
# check_lef.py : LEF abstract against the final DEF, any outline
# ---------------------------------------------------------------------------

import argparse
import re
import sys


def fail(message):
    print(f"check_lef: FAIL {message}")
    sys.exit(1)


def read_lines(path):
    try:
        with open(path) as handle:
            return handle.read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")


NUMBER = r"-?\d+(?:\.\d+)?"


# ---------------------------------------------------------------------------
# DEF
# ---------------------------------------------------------------------------

def transform(orient, x, y):
    turns = {"N": (x, y), "S": (-x, -y), "W": (-y, x), "E": (y, -x),
             "FN": (-x, y), "FS": (x, -y), "FW": (y, x), "FE": (-y, -x)}
    if orient not in turns:
        fail(f"unknown pin orientation {orient}")
    return turns[orient]


def read_def(path):
    units = None
    outline = None
    pins = {}
    lines = read_lines(path)
    index = 0
    while index < len(lines):
        line = lines[index].strip()
        index += 1
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = int(line.split()[3])
        elif line.startswith("DIEAREA"):
            points = re.findall(rf"\(\s*({NUMBER})\s+({NUMBER})\s*\)", line)
            outline = [(int(x), int(y)) for x, y in points]
        elif re.match(r"PINS \d+ ;", line):
            statement = []
            while index < len(lines) and lines[index].strip() != "END PINS":
                statement.append(lines[index].strip())
                index += 1
                if statement[-1].endswith(";"):
                    read_def_pin(" ".join(statement), pins)
                    statement = []
            break
    if units is None or not outline:
        fail(f"{path}: no units or no DIEAREA")
    if not pins:
        fail(f"{path}: no PINS section")
    if len(outline) == 2:
        (x1, y1), (x2, y2) = outline
        outline = [(x1, y1), (x1, y2), (x2, y2), (x2, y1)]
    scale = 1.0 / units
    return ([(x * scale, y * scale) for x, y in outline],
            {name: {(layer, tuple(round(value * scale, 4) for value in box)) for layer, box in shapes}
             for name, shapes in pins.items()})


def read_def_pin(statement, pins):
    name = re.match(r"- (\S+)", statement)
    if not name:
        fail(f"unparsed DEF pin: {statement[:80]}")
    shapes = []
    for port in re.split(r"\+ PORT", statement)[1:] or [statement]:
        place = re.search(rf"\+ (?:FIXED|PLACED|COVER) \(\s*({NUMBER})\s+({NUMBER})\s*\)\s+(\S+)", port)
        layers = re.findall(rf"\+ LAYER (\S+)(?: [^(]*)?\(\s*({NUMBER})\s+({NUMBER})\s*\)\s*"
                            rf"\(\s*({NUMBER})\s+({NUMBER})\s*\)", port)
        if not place or not layers:
            fail(f"unparsed DEF pin {name.group(1)}: {port[:80]}")
        x, y, orient = int(place.group(1)), int(place.group(2)), place.group(3)
        for layer, *corners in layers:
            x1, y1, x2, y2 = (int(value) for value in corners)
            a = transform(orient, x1, y1)
            b = transform(orient, x2, y2)
            shapes.append((layer, (min(a[0], b[0]) + x, min(a[1], b[1]) + y,
                                   max(a[0], b[0]) + x, max(a[1], b[1]) + y)))
    pins[name.group(1)] = shapes


# ---------------------------------------------------------------------------
# LEF
# ---------------------------------------------------------------------------

def read_lef(path, top):
    size = None
    pins = {}
    obstructions = {}
    pin = None
    layer = None
    section = None
    for number, raw in enumerate(read_lines(path), 1):
        line = raw.split("#", 1)[0].strip()
        if not line:
            continue
        words = line.split()
        if words[0] == "MACRO":
            section = "macro" if words[1] == top else None
        if section is None:
            continue
        if words[0] == "SIZE":
            size = (float(words[1]), float(words[3]))
        elif words[0] == "PIN":
            pin = words[1]
            pins[pin] = set()
        elif words[0] == "OBS":
            pin = None
            section = "obs"
        elif words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT":
            match = re.fullmatch(rf"RECT\s+(?:MASK \d+\s+)?({NUMBER})\s+({NUMBER})\s+({NUMBER})\s+({NUMBER})\s*;", line)
            if not match or layer is None:
                fail(f"{path}:{number}: unparsed line: {raw.strip()}")
            box = tuple(round(float(value), 4) for value in match.groups())
            if section == "obs":
                obstructions.setdefault(layer, []).append(box)
            elif pin is not None:
                pins[pin].add((layer, box))
        elif words[0] in ("POLYGON", "PATH"):
            fail(f"{path}:{number}: {words[0]} is not read by this check")
        elif words[0] == "END" and len(words) == 2 and words[1] == top:
            section = None
    if size is None:
        fail(f"{path}: no macro {top} with a SIZE")
    return size, pins, obstructions


# ---------------------------------------------------------------------------
# Outline
# ---------------------------------------------------------------------------

def inside_polygon(points, x, y):
    crossings = 0
    for (x1, y1), (x2, y2) in zip(points, points[1:] + points[:1]):
        if (y1 > y) != (y2 > y) and x < x1 + (y - y1) * (x2 - x1) / (y2 - y1):
            crossings += 1
    return crossings % 2 == 1


def covered(boxes, x, y):
    return any(x1 < x < x2 and y1 < y < y2 for x1, y1, x2, y2 in boxes)


# The LEF's outline is its SIZE less what is obstructed on every layer from
# M1 to the top supply layer. The L's check took the layers that its OBS
# names, which on a rectangle obstructed on M1 to M8 alone marks the whole
# die outside. Both outlines are sampled at the middle of each cell of the
# grid that all their edges make, which decides them exactly for
# rectilinear shapes.
def compare_outline(outline, size, obstructions, routing, layers):
    xs = {0.0, size[0]} | {x for x, _ in outline}
    ys = {0.0, size[1]} | {y for _, y in outline}
    for boxes in obstructions.values():
        for x1, y1, x2, y2 in boxes:
            xs |= {x1, x2}
            ys |= {y1, y2}
    xs = sorted(x for x in xs if 0.0 <= x <= size[0])
    ys = sorted(y for y in ys if 0.0 <= y <= size[1])
    errors = []
    for x1, x2 in zip(xs, xs[1:]):
        for y1, y2 in zip(ys, ys[1:]):
            x, y = (x1 + x2) / 2, (y1 + y2) / 2
            in_def = inside_polygon(outline, x, y)
            in_lef = not all(covered(obstructions.get(layer, []), x, y) for layer in layers)
            if in_def != in_lef:
                errors.append(f"outline: ({x1:g} {y1:g}) to ({x2:g} {y2:g}) is "
                              f"{'inside' if in_def else 'outside'} the DEF's outline, "
                              f"{'inside' if in_lef else 'outside'} the LEF's")
            open_layers = [layer for layer in routing if in_def and not covered(obstructions.get(layer, []), x, y)]
            if open_layers:
                errors.append(f"obstruction: ({x1:g} {y1:g}) to ({x2:g} {y2:g}) is open on {' '.join(open_layers)}")
    return errors


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--routing", default="M1 M2 M3 M4 M5 M6 M7")
    parser.add_argument("--layers", default="M1 M2 M3 M4 M5 M6 M7 M8 M9")
    args = parser.parse_args()

    outline, def_pins = read_def(args.def_file)
    size, lef_pins, obstructions = read_lef(args.lef, args.top)
    xs = [x for x, _ in outline]
    ys = [y for _, y in outline]
    if min(xs) != 0 or min(ys) != 0:
        fail(f"the DEF's outline does not start at the origin: ({min(xs)} {min(ys)})")
    if not obstructions:
        fail(f"{args.lef}: no obstructions")

    errors = []
    if (round(max(xs), 4), round(max(ys), 4)) != size:
        errors.append(f"size: LEF {size[0]:g} x {size[1]:g}, DEF bounding box {max(xs):g} x {max(ys):g}")
    errors += compare_outline(outline, size, obstructions, args.routing.split(), args.layers.split())

    for name in sorted(set(def_pins) | set(lef_pins)):
        if name not in lef_pins:
            errors.append(f"pin {name}: in the DEF only")
        elif name not in def_pins:
            errors.append(f"pin {name}: in the LEF only")
        elif lef_pins[name] != def_pins[name]:
            lef_only = sorted(lef_pins[name] - def_pins[name])
            def_only = sorted(def_pins[name] - lef_pins[name])
            errors.append(f"pin {name}: LEF {lef_only[:2]}, DEF {def_only[:2]}")

    for error in errors[:20]:
        print(f"check_lef: {error}")
    if errors:
        fail(f"{len(errors)} differences between {args.lef} and {args.def_file}")
    print(f"check_lef: PASS outline of {len(outline)} vertices, {len(def_pins)} pins "
          f"with {sum(len(shapes) for shapes in def_pins.values())} shapes")


main()
