# ---------------------------------------------------------------------------
# estimate_rc.py : global-route estimate against extraction on worst paths
# ---------------------------------------------------------------------------

import argparse
import re
import sys


def fail(message):
    print(f"estimate_rc: FAIL {message}")
    sys.exit(1)


def read_nets(path):
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    if not lines or not re.match(r"# nets of the worst \d+ setup paths at stage \S+: \d+$", lines[0]):
        fail(f"{path}: no header")
    nets = [line.strip() for line in lines[1:] if line.strip()]
    if len(nets) != int(lines[0].rsplit(None, 1)[1]):
        fail(f"{path}: {len(nets)} nets, the header gives {lines[0].rsplit(None, 1)[1]}")
    return set(nets)


# Total capacitance (fF) and the sum of the resistors (ohm) of each wanted
# net, from the D_NET lines and the RES sections.
def read_spef(path, wanted):
    names = {}
    totals = {}
    unit = None
    ohms = None
    in_map = False
    net = None
    in_res = False
    try:
        handle = open(path)
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    with handle:
        for line in handle:
            if line.startswith("*C_UNIT"):
                words = line.split()
                scale = {"PF": 1000.0, "FF": 1.0}.get(words[2].upper()) if len(words) == 3 else None
                if scale is None:
                    fail(f"{path}: unparsed unit line: {line.strip()}")
                unit = float(words[1]) * scale
            elif line.startswith("*R_UNIT"):
                words = line.split()
                scale = {"OHM": 1.0, "KOHM": 1000.0}.get(words[2].upper()) if len(words) == 3 else None
                if scale is None:
                    fail(f"{path}: unparsed unit line: {line.strip()}")
                ohms = float(words[1]) * scale
            elif line.startswith("*NAME_MAP"):
                in_map = True
            elif in_map and line.startswith("*") and not line.startswith(("*D_NET", "*PORTS", "*POWER", "*GROUND")):
                words = line.split(None, 1)
                if len(words) == 2:
                    names[words[0]] = words[1].strip().replace("\\", "")
            elif line.startswith("*D_NET"):
                in_map = False
                words = line.split()
                if len(words) != 3:
                    fail(f"{path}: unparsed net line: {line.strip()}")
                name = names.get(words[1], words[1].replace("\\", ""))
                net = None
                if name in wanted:
                    net = totals[name] = [float(words[2]) * unit, 0.0]
            elif net is not None and line.startswith("*RES"):
                in_res = True
            elif net is not None and line.startswith("*"):
                in_res = False
                if line.startswith("*END"):
                    net = None
            elif net is not None and in_res:
                words = line.split()
                if len(words) != 4:
                    fail(f"{path}: unparsed resistor line: {line.strip()}")
                net[1] += float(words[3]) * ohms
    if unit is None or ohms is None:
        fail(f"{path}: no capacitance or resistance unit")
    return totals


parser = argparse.ArgumentParser()
parser.add_argument("--nets", required=True)
parser.add_argument("--estimate", required=True)
parser.add_argument("--extracted", required=True)
parser.add_argument("--scale-file", required=True)
parser.add_argument("--source", required=True)
parser.add_argument("--table", required=True)
options = parser.parse_args()

nets = read_nets(options.nets)
try:
    with open(options.scale_file) as handle:
        match = re.search(r"^# global-route estimate scale (\S+) ", handle.read(), re.M)
except OSError as error:
    fail(f"cannot read {options.scale_file}: {error.strerror}")
if not match:
    fail(f"{options.scale_file}: no estimate scale line")
scale = float(match.group(1))

estimated = read_spef(options.estimate, nets)
extracted = read_spef(options.extracted, nets)
for kind, totals in (("estimate", estimated), ("extraction", extracted)):
    missing = sorted(nets - set(totals))
    if missing:
        fail(f"{len(missing)} nets of the worst paths have no {kind} parasitics: {' '.join(missing[:5])}")

total_estimated = sum(c for c, r in estimated.values())
total_extracted = sum(c for c, r in extracted.values())
if total_extracted <= 0:
    fail("no extracted capacitance on the worst paths")
error = 100.0 * (total_estimated - total_extracted) / total_extracted

# Resistance is reported beside it, since vias and wire both count there.
r_estimated = sum(r for c, r in estimated.values())
r_extracted = sum(r for c, r in extracted.values())
if r_extracted <= 0:
    fail("no extracted resistance on the worst paths")
r_error = 100.0 * (r_estimated - r_extracted) / r_extracted
with open(options.table, "w") as handle:
    handle.write("# Generated by scripts/measure/estimate_rc.py (make measure) on a routed ASAP7 block\n")
    handle.write("# capacitance of the nets of the worst setup paths, global-route estimate against extraction, fF\n")
    handle.write(f"source {{{options.source}}}\n")
    handle.write(f"estimate grt nets {len(nets)} scale_set {scale:.4f} c_estimated_ff {total_estimated:.3f} "
                 f"c_extracted_ff {total_extracted:.3f} error_pct {error:+.1f} r_estimated_ohm {r_estimated:.1f} "
                 f"r_extracted_ohm {r_extracted:.1f} r_error_pct {r_error:+.1f}\n")
print(f"estimate_rc: {len(nets)} nets, estimate {total_estimated:.1f} fF, extraction {total_extracted:.1f} fF "
      f"({error:+.1f}%), scale in force {scale:.4f}; resistance {r_estimated / 1000.0:.1f} against "
      f"{r_extracted / 1000.0:.1f} kohm ({r_error:+.1f}%)")
