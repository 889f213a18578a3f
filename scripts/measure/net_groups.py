#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# net_groups.py : routed length of the crossbar and drain nets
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


def read_nets(path):
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    body = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M)
    if not units or not body:
        fail(f"{path} has no UNITS or NETS section")
    dbu = int(units.group(1))
    nets = []
    for statement in re.split(r"\n\s*- ", body.group(1))[1:]:
        name = statement.split()[0]
        head = statement.split("+")[0]
        pins = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
        nets.append((name, [(inst.replace("\\", ""), pin) for inst, pin in pins], wire_length(statement) / dbu))
    if not nets:
        fail(f"{path} lists no net")
    return nets


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    args = parser.parse_args()
    nets = read_nets(args.def_path)
    print(f"# routed length by net group, {args.def_path}")
    print(f"{'group':28s} {'nets':>6s} {'total um':>10s} {'mean um':>8s} {'longest um':>10s}")
    for label, inst_pattern, pin_pattern in GROUPS:
        lengths = [length for _, pins, length in nets
                   if any(re.match(inst_pattern, inst) and re.match(pin_pattern, pin) for inst, pin in pins)]
        if not lengths:
            fail(f"no net in group '{label}'")
        print(f"{label:28s} {len(lengths):6d} {sum(lengths):10.1f} {sum(lengths) / len(lengths):8.1f} {max(lengths):10.1f}")
    ports = [length for _, pins, length in nets if any(inst == "PIN" and pin.startswith("fp_") for inst, pin in pins)]
    if not ports:
        fail("no net on an fp_ port")
    print(f"{'drain to fp_ ports':28s} {len(ports):6d} {sum(ports):10.1f} {sum(ports) / len(ports):8.1f} {max(ports):10.1f}")
    print(f"{'all nets':28s} {len(nets):6d} {sum(length for *_, length in nets):10.1f}")


main()
