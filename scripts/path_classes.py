#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# path_classes.py : setup endpoints of a placed trial by path class
# ---------------------------------------------------------------------------
"""Reads report_checks -format end output, keeps the worst slack of each
endpoint and sorts the endpoints below a target into the path classes of
the speed-grade trial. Exits 1 on an unparsed endpoint line or an empty
report."""

import argparse
import re
import sys

# First match wins. Patterns are on the endpoint's instance or port name.
CLASSES = [
    ("SRAM clock gate enables",       r"\.macro_gate\."),
    ("quantizer multiply-accumulate", r"^u_quant\d\."),
    ("counter-file loop",             r"^u_counters\."),
    ("prefix sum",                    r"^u_prefix\."),
    ("scatter crossbar, inner corner", r"^u_scatter\.(lane|bank|port)\w*\[?\d*\]?\.(address|data)"),
    ("scatter conflict decision",     r"^u_scatter\."),
    ("SRAM pins",                     r"^u_(stage|sorted)\.|\.ram/|fifo_ram"),
    ("drain find-first-set and output buffer", r"^u_drain\."),
    ("migration and egress",          r"^u_migrate\."),
    ("sequencer",                     r"^u_seq\."),
    ("crossings and registers of the fabric side", r"^u_(cdc|regs)\."),
    ("output ports",                  r"^\S+ \(output\)"),
    ("top-level input registers",     r"^(in_|reset_tree|u_reset_sync)"),
]

# The closing line of a full path report, which names no endpoint
FOOTER = re.compile(r"^\s*-?[\d.]+\s+slack \((MET|VIOLATED)\)$")
ROW = re.compile(r"^(\S+(?: \(output\))?)(?: \(\S+\))?\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+) \((MET|VIOLATED)\)")


def endpoint_name(text):
    name = text.replace("\\", "")
    if name.endswith("(output)"):
        return name
    return name.rsplit("/", 1)[0]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report")
    parser.add_argument("--target", type=float, required=True, help="slack wanted (ps)")
    parser.add_argument("--band", type=float, default=0.0, help="tolerance below the target (ps)")
    args = parser.parse_args()

    worst = {}
    unparsed = []
    with open(args.report) as report:
        for line in report:
            text = line.rstrip("\n")
            if "(MET)" not in text and "(VIOLATED)" not in text:
                continue
            if FOOTER.match(text):
                continue
            match = ROW.match(text.strip())
            if not match:
                unparsed.append(text)
                continue
            name = endpoint_name(match.group(1))
            slack = float(match.group(4))
            if name not in worst or slack < worst[name]:
                worst[name] = slack

    if unparsed:
        for text in unparsed[:5]:
            print(f"path_classes: unparsed line: {text}", file=sys.stderr)
        return 1
    if not worst:
        print("path_classes: no endpoint in the report", file=sys.stderr)
        return 1

    floor = args.target - args.band
    classes = {}
    for name, slack in worst.items():
        label = "other"
        for title, pattern in CLASSES:
            if re.search(pattern, name):
                label = title
                break
        classes.setdefault(label, []).append((slack, name))

    print(f"endpoints {len(worst)}, worst {min(worst.values()):.1f} ps, "
          f"below {floor:.0f} ps (target {args.target:.0f} less {args.band:.0f}): "
          f"{sum(1 for s in worst.values() if s < floor)}, below 0: {sum(1 for s in worst.values() if s < 0)}")
    print(f"{'class':46s} {'worst ps':>9s} {'< 0':>6s} {'< floor':>8s}  worst endpoint")
    for label, items in sorted(classes.items(), key=lambda pair: min(pair[1])[0]):
        items.sort()
        below = sum(1 for slack, _ in items if slack < floor)
        negative = sum(1 for slack, _ in items if slack < 0)
        print(f"{label:46s} {items[0][0]:9.1f} {negative:6d} {below:8d}  {items[0][1]}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
