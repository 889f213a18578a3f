#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# net_groups.py : routed or placed length of the crossbar and drain nets
# ---------------------------------------------------------------------------

import argparse
import re
import sys

# Groups by the pins on a net: the crossbar's register stage feeds the
# sorted banks' write pins, the drain reads their outputs, and the drain's
# outputs end on the fp_ ports.
GROUPS = [
    ("crossbar register stage", r"^u_scatter\.port\[\d\]\.", r"^D$"),
    ("crossbar to sorted banks", r"^u_sorted\.bank\d\.ram$", r"^(wd_in|addr_in|w_mask_in|we_in|ce_in)"),
    ("sorted banks to drain", r"^u_sorted\.bank\d\.ram$", r"^rd_out"),
    ("staging banks to scatter", r"^u_stage\.bank\d\.ram$", r"^rd_out"),
    ("lanes to staging banks", r"^u_stage\.bank\d\.ram$", r"^(wd_in|addr_in|w_mask_in|we_in|ce_in)"),
]

# Placed layouts only: the outputs of the staging store's write registers
# and of the banks' read capture registers, which carry the same records
# on the far side of the buffers that the bank-pin groups see.
PLACED_GROUPS = [
    ("staging write registers", r"^u_stage\.(even|odd)_(record|word|upper)[\[$]", r"^QN?$"),
    ("staging read registers", r"^u_stage\.bank\d\.read_data[\[$]", r"^QN?$"),
]

POINT = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)")


def fail(text):
    print(f"net_groups: FAIL {text}", file=sys.stderr)
    sys.exit(1)


def wire_length(text):
    # Each ROUTED or NEW statement is a path of points on one layer.
    total = 0
    for path in re.split(r"\b(?:ROUTED|NEW)\b", text)[1:]:
        path = path.split(";")[0]
        last = None
        for x_text, y_text in POINT.findall(path):
            x = last[0] if x_text == "*" else int(x_text)
            y = last[1] if y_text == "*" else int(y_text)
            if last is not None:
                total += abs(x - last[0]) + abs(y - last[1])
            last = (x, y)
    return total


def read_text(path):
    try:
        return open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")


# ---------------------------------------------------------------------------
# Pin positions of a placed layout
# ---------------------------------------------------------------------------

def read_lefs(paths):
    # Size of each macro and the centre of the first shape of each pin
    masters = {}
    for path in paths:
        for macro in re.finditer(r"^MACRO (\S+)\s*\n(.*?)^END \1\b", read_text(path), re.S | re.M):
            size = re.search(r"\bSIZE ([\d.]+) BY ([\d.]+)", macro.group(2))
            if not size:
                fail(f"{path}: macro {macro.group(1)} has no SIZE")
            pins = {}
            for pin in re.finditer(r"^\s*PIN (\S+)\s*\n(.*?)^\s*END \1(?=\s)", macro.group(2), re.S | re.M):
                rect = re.search(r"\bRECT ([-\d.]+) ([-\d.]+) ([-\d.]+) ([-\d.]+)", pin.group(2))
                if rect:
                    x1, y1, x2, y2 = map(float, rect.groups())
                    pins[pin.group(1)] = ((x1 + x2) / 2, (y1 + y2) / 2)
            masters[macro.group(1)] = (float(size.group(1)), float(size.group(2)), pins)
    if not masters:
        fail("the LEF files hold no macro")
    return masters


def oriented(point, width, height, orientation):
    x, y = point
    table = {
        "N": (x, y), "S": (width - x, height - y), "FN": (width - x, y), "FS": (x, height - y),
        "W": (height - y, x), "E": (y, width - x), "FW": (y, x), "FE": (height - y, width - x),
    }
    if orientation not in table:
        fail(f"unknown orientation {orientation}")
    return table[orientation]


def pin_positions(text, dbu, masters):
    places = {}
    body = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not body:
        fail("the DEF has no COMPONENTS section")
    for statement in re.split(r"\n\s*- ", body.group(1))[1:]:
        name, master = statement.split()[:2]
        place = re.search(r"\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", statement)
        if not place:
            fail(f"component {name} is not placed")
        if master not in masters:
            fail(f"component {name}: no LEF macro {master}")
        places[name.replace("\\", "")] = (master, int(place.group(1)) / dbu, int(place.group(2)) / dbu, place.group(3))
    ports = {}
    body = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.S | re.M)
    for statement in re.split(r"\n\s*- ", body.group(1))[1:] if body else []:
        place = re.search(r"\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \)", statement)
        if place:
            ports[statement.split()[0]] = (int(place.group(1)) / dbu, int(place.group(2)) / dbu)

    def position(inst, pin):
        if inst == "PIN":
            if pin not in ports:
                fail(f"port {pin} is not placed")
            return ports[pin]
        if inst not in places:
            fail(f"net pin on unknown component {inst}")
        master, x, y, orientation = places[inst]
        width, height, pins = masters[master]
        if pin not in pins:
            fail(f"{master} has no pin {pin} with a shape")
        dx, dy = oriented(pins[pin], width, height, orientation)
        return x + dx, y + dy

    return position


def half_perimeter(points):
    if len(points) < 2:
        return 0.0
    xs = [x for x, _ in points]
    ys = [y for _, y in points]
    return max(xs) - min(xs) + max(ys) - min(ys)


def read_nets(path, lefs=None):
    text = read_text(path)
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    body = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M)
    if not units or not body:
        fail(f"{path} has no UNITS or NETS section")
    dbu = int(units.group(1))
    position = pin_positions(text, dbu, read_lefs(lefs)) if lefs else None
    nets = []
    for statement in re.split(r"\n\s*- ", body.group(1))[1:]:
        name = statement.split()[0]
        head = statement.split("+")[0]
        pins = [(inst.replace("\\", ""), pin) for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)]
        if position:
            length = half_perimeter([position(inst, pin) for inst, pin in pins])
        else:
            length = wire_length(statement) / dbu
        nets.append((name, pins, length))
    if not nets:
        fail(f"{path} lists no net")
    return nets


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--placed", nargs="+", metavar="LEF",
                        help="half-perimeter of the pins of a placed DEF, with the LEFs of its cells")
    args = parser.parse_args()
    nets = read_nets(args.def_path, args.placed)
    grouped = set()

    def line(label, lengths):
        print(f"{label:28s} {len(lengths):6d} {sum(lengths):10.1f} {sum(lengths) / len(lengths):8.1f} {max(lengths):10.1f}")

    if args.placed:
        print(f"# half-perimeter length by net group, placed pins, {args.def_path}")
    else:
        print(f"# routed length by net group, {args.def_path}")
    print(f"{'group':28s} {'nets':>6s} {'total um':>10s} {'mean um':>8s} {'longest um':>10s}")
    for label, inst_pattern, pin_pattern in GROUPS + (PLACED_GROUPS if args.placed else []):
        members = [(name, length) for name, pins, length in nets
                   if any(re.match(inst_pattern, inst) and re.match(pin_pattern, pin) for inst, pin in pins)]
        if not members:
            fail(f"no net in group '{label}'")
        grouped.update(name for name, _ in members)
        line(label, [length for _, length in members])
    ports = [(name, length) for name, pins, length in nets if any(inst == "PIN" and pin.startswith("fp_") for inst, pin in pins)]
    if not ports:
        fail("no net on an fp_ port")
    grouped.update(name for name, _ in ports)
    line("drain to fp_ ports", [length for _, length in ports])
    if args.placed:
        line("other nets", [length for name, _, length in nets if name not in grouped])
    print(f"{'all nets':28s} {len(nets):6d} {sum(length for *_, length in nets):10.1f}")


main()
