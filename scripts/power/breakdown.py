# ---------------------------------------------------------------------------
# breakdown.py : cell power and area by unit, kind, gate, stage
# ---------------------------------------------------------------------------

import argparse
import json
import os
import re
import sys
from collections import Counter, defaultdict

# Share by which the standard-cell power may differ from the sign-off figure
POWER_TOLERANCE = 0.005

GLUE = "top-level glue"
TREE = "clock tree"
REPAIR = "repair buffers"
SCAN = "scan chain"
OUTPUTS = "output ports"
INPUTS = "input ports"

KINDS = ["flop", "clock gate", "clock buffer/inverter", "data buffer", "logic", "inverter",
         "tap/fill/decap", "macro"]

STAGE_WORK = {
    "2_floorplan": "floorplan: scan swap, floorplan repair, taps",
    "3_3_place_gp": "global placement: buffers removed, port buffers, timing-driven repair",
    "3_4_place_resized": "placement repair",
    "3_5_place_dp": "port buffers moved, detailed placement",
    "3_place": "placement result",
    "4_1_cts": "clock tree, tree-stage setup and hold repair",
    "4_cts": "tree stage result",
    "5_1_grt": "global-route repair",
    "5_2_detailed_route": "detailed route",
    "5_2_eco": "ECO",
    "5_2_route": "power recovery (the ECO where no 5_2_eco precedes it)",
    "6_final": "fill and final",
}

# Cells added or removed between stages, by the names that the flow's
# steps give them; the first match counts.
NAME_CLASSES = [
    ("clock tree", r"^(clkbuf_|clkload|sram_clock_buffer_)"),
    ("hold buffers", r"^hold\d+$"),
    ("port buffers", r"^(input|output)\d+$|_port_buffer\d*$"),
    ("timing buffers", r"^(rebuffer|split|clone)\d+$"),
    ("slew and load buffers", r"^(load_slew|wire|max_cap|max_length|fanout)\d+$"),
    ("rebuilt logic", r"^remap\d+$"),
    ("synthesis cells", r"^_\d+_$|\$|^u_|^[a-z_]+\[|^[a-z_]+(\.[a-z_]+)+$"),
]


def fail(message):
    print(f"power_breakdown: FAIL {message}")
    sys.exit(1)


def open_input(path):
    if not os.path.isfile(path):
        fail(f"missing input {path}")
    try:
        return open(path)
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")


def plain(name):
    return name.replace("\\", "")


# ---------------------------------------------------------------------------
# Inputs
# ---------------------------------------------------------------------------

def read_cells(path):
    masters = {}
    cells = {}
    dbu = None
    with open_input(path) as text:
        for number, line in enumerate(text, 1):
            words = line.rstrip("\n").split("\t")
            try:
                if words[0] == "database" and len(words) == 3 and number == 1:
                    dbu = int(words[2])
                elif words[0] == "master" and len(words) == 5 and dbu:
                    masters[words[1]] = (int(words[2]) / dbu, int(words[3]) / dbu, words[4])
                elif words[0] == "inst" and len(words) == 3 and words[2] in masters:
                    name = plain(words[1])
                    if name in cells:
                        fail(f"{path}:{number}: instance {name} twice once escapes are removed")
                    cells[name] = words[2]
                else:
                    raise ValueError
            except ValueError:
                fail(f"{path}:{number}: unparsed line: {line.rstrip()}")
    if not cells:
        fail(f"{path}: no instances")
    return masters, cells


def read_nets(path):
    nets = []
    with open_input(path) as text:
        for number, line in enumerate(text, 1):
            words = line.rstrip("\n").split("\t")
            if words[0] == "net" and len(words) == 3:
                nets.append({"name": plain(words[1]), "type": words[2], "drivers": [], "loads": [], "ports": []})
            elif words[0] == "pin" and len(words) == 4 and nets and words[3] in ("INPUT", "OUTPUT", "INOUT"):
                side = "drivers" if words[3] == "OUTPUT" else "loads"
                nets[-1][side].append((plain(words[1]), words[2]))
            elif words[0] == "port" and len(words) == 3 and nets:
                nets[-1]["ports"].append((words[1], words[2]))
            else:
                fail(f"{path}:{number}: unparsed line: {line.rstrip()}")
    if not nets:
        fail(f"{path}: no nets")
    return nets


def read_power(path):
    power = {}
    with open_input(path) as text:
        header = text.readline().rstrip("\n")
        if header != "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w":
            fail(f"{path}:1: unparsed header: {header}")
        for number, line in enumerate(text, 2):
            words = line.rstrip("\n").split("\t")
            try:
                if len(words) != 6:
                    raise ValueError
                values = [float(word) for word in words[2:]]
            except ValueError:
                fail(f"{path}:{number}: unparsed line: {line.rstrip()}")
            if words[0] in power:
                fail(f"{path}:{number}: instance {words[0]} listed twice")
            power[words[0]] = (words[1], *values)
    if not power:
        fail(f"{path}: no instances")
    return power


# The activity file sets one array entry a pin or port, then applies them in
# a loop, which is not read.
ACTIVITY_LINE = re.compile(r'^set "::so::activity\(((?:[^"\\]|\\.)+)\)" \{(\S+) (\S+)\}$')


def read_activity(path):
    activity = {}
    with open_input(path) as text:
        for number, line in enumerate(text, 1):
            if line.startswith("foreach "):
                break
            match = ACTIVITY_LINE.match(line.rstrip("\n"))
            try:
                if not match:
                    raise ValueError
                activity[re.sub(r"\\(.)", r"\1", match.group(1))] = (float(match.group(2)), float(match.group(3)))
            except ValueError:
                fail(f"{path}:{number}: unparsed line: {line.rstrip()}")
        else:
            fail(f"{path}: no loop that applies the activity, file cut short")
    if not activity:
        fail(f"{path}: no activity")
    return activity


def read_report(path):
    with open_input(path) as text:
        try:
            figures = json.load(text)["figures"]
        except (ValueError, KeyError, TypeError):
            fail(f"{path}: no figures")
    needed = ["power_mw", "macro_power_mw", "clock_power_mw", "cell_area_um2", "placed_cells", "synth_cells",
              "workload_ns"]
    for name in needed:
        if not isinstance(figures.get(name), (int, float)):
            fail(f"{path}: figure {name} missing")
    return figures


# ---------------------------------------------------------------------------
# Kinds and units
# ---------------------------------------------------------------------------

def master_kind(master, master_type):
    if master_type == "BLOCK":
        return "macro"
    if master_type.startswith(("CORE_SPACER", "CORE_WELLTAP", "ENDCAP")) or re.match(r"(TAPCELL|FILLER|DECAP)", master):
        return "tap/fill/decap"
    if master.startswith("ICG"):
        return "clock gate"
    if re.match(r"(S?DFF|SDF|DHL|DLL|ASYNC)", master):
        return "flop"
    if re.match(r"(BUF|HB)", master):
        return "data buffer"
    if re.match(r"(INV|CKINV)", master):
        return "inverter"
    return "logic"


def name_unit(name):
    match = re.match(r"(u_[A-Za-z0-9_]+)[./]", name)
    return match.group(1) if match else None


def name_class(name, master, master_type):
    if master_type == "BLOCK":
        return "macros"
    if master.startswith("TAPCELL"):
        return "taps"
    if re.match(r"(FILLER|DECAP)", master):
        return "fill and decap"
    if master.startswith("TIE"):
        return "tie cells"
    for label, pattern in NAME_CLASSES:
        if re.search(pattern, name):
            return label
    return "other (" + re.sub(r"\d+", "N", name) + ")"


# ---------------------------------------------------------------------------
# Clock network
# ---------------------------------------------------------------------------

def trace_clocks(roots, nets, kind, pins_of):
    """Levels, gates and sinks of each clock, walked from its port."""
    net_of_port = {}
    for index, net in enumerate(nets):
        for port, direction in net["ports"]:
            if direction == "INPUT":
                net_of_port[port] = index

    tree = {}
    sinks = {}
    other = []
    for root in roots:
        if root not in net_of_port:
            fail(f"clock port {root} has no net")
        frontier = [(net_of_port[root], None)]
        depth = 0
        seen = set()
        while frontier:
            following = []
            for index, gate in frontier:
                for inst, pin in nets[index]["loads"]:
                    cell_kind = kind[inst]
                    if (cell_kind == "flop" and pin == "CLK") or cell_kind == "macro":
                        sinks[inst] = (root, depth, gate)
                    elif cell_kind in ("data buffer", "inverter", "clock gate") and inst not in seen:
                        if cell_kind == "clock gate" and pin != "CLK":
                            other.append((inst, pin))
                            continue
                        seen.add(inst)
                        behind = inst if cell_kind == "clock gate" else gate
                        tree[inst] = (root, depth + 1, gate)
                        for output in pins_of[inst]["out"]:
                            following.append((output, behind))
                    else:
                        other.append((inst, pin))
            frontier = following
            depth += 1
    return tree, sinks, other


# ---------------------------------------------------------------------------
# Units of cells without one in their name
# ---------------------------------------------------------------------------

def closest_units(open_cells, transparent, labelled, nets, pins_of, backward):
    """Each open cell takes the label found most often on the nearest
    labelled cells that its output reaches (backward) or that reach its
    inputs (forward)."""
    near = "loads" if backward else "drivers"
    far = "drivers" if backward else "loads"
    counts = defaultdict(Counter)
    for index, net in enumerate(nets):
        if net["type"] == "CLOCK":
            continue
        for inst, pin in net[near]:
            if inst in labelled:
                counts[index][SCAN if backward and pin in ("SI", "SE") else labelled[inst]] += 1
        for port, direction in net["ports"]:
            if direction == ("OUTPUT" if backward else "INPUT"):
                counts[index][OUTPUTS if backward else INPUTS] += 1

    found = {}
    while counts:
        reached = defaultdict(Counter)
        for index, net_counts in counts.items():
            for inst, pin in nets[index][far]:
                if (inst in open_cells or inst in transparent) and inst not in found:
                    reached[inst].update(net_counts)
        counts = defaultdict(Counter)
        for inst, inst_counts in reached.items():
            label = sorted(inst_counts.items(), key=lambda item: (-item[1], item[0]))[0][0]
            found[inst] = label
            for index in pins_of[inst]["in" if backward else "out"]:
                if nets[index]["type"] != "CLOCK":
                    counts[index][label] += 1
    return found


# ---------------------------------------------------------------------------
# Tables
# ---------------------------------------------------------------------------

def table(title, header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = " ".join("=" * width for width in widths)
    lines = [title, "", rule, " ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append(" ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines += [rule, ""]
    return "\n".join(lines)


def mw(watts):
    return f"{watts * 1e3:.3f}"


def uw(watts):
    return f"{watts * 1e6:.2f}"


def um2(area):
    return f"{area:,.1f}"


def share(part, whole):
    return f"{100 * part / whole:.1f}%" if whole else "-"


# ---------------------------------------------------------------------------
# Breakdown
# ---------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Power and area breakdown of a layout")
    parser.add_argument("--cells", required=True, help="folder of the stage dumps")
    parser.add_argument("--stages", nargs="+", required=True, help="stage names in flow order, the last final")
    parser.add_argument("--signoff", required=True, help="sign-off output folder")
    parser.add_argument("--clocks", nargs="+", required=True)
    parser.add_argument("--source", default="", help="runs named in the tables")
    parser.add_argument("--out", required=True)
    parser.add_argument("--top", type=int, default=20, help="ungated registers listed")
    args = parser.parse_args()

    power_path = os.path.join(args.signoff, "power", "instances.tsv")
    activity_path = os.path.join(args.signoff, "activity", "activity.tcl")
    report_path = os.path.join(args.signoff, "report.json")
    final_name = args.stages[-1]
    stage_paths = [os.path.join(args.cells, f"{stage}.txt") for stage in args.stages]
    nets_path = os.path.join(args.cells, f"{final_name}.nets.txt")
    for path in [power_path, activity_path, report_path, nets_path] + stage_paths:
        if not os.path.isfile(path):
            fail(f"missing input {path}")

    figures = read_report(report_path)
    power = read_power(power_path)
    activity = read_activity(activity_path)
    stages = [read_cells(path) for path in stage_paths]
    masters, cells = stages[-1]
    nets = read_nets(nets_path)

    # ---------------------------------------------------------------------
    # Same instances in the layout and in the power table
    # ---------------------------------------------------------------------

    only_layout = sorted(set(cells) - set(power))
    only_power = sorted(set(power) - set(cells))
    if only_layout or only_power:
        sides = [f"{len(names)} only in {path} ({', '.join(names[:5])})"
                 for names, path in ((only_power, power_path), (only_layout, stage_paths[-1])) if names]
        fail(f"the layout and the power table differ: {', '.join(sides)}")
    other_master = [name for name in cells if power[name][0] != cells[name]]
    if other_master:
        name = other_master[0]
        fail(f"{len(other_master)} instances of another master in {power_path}, "
             f"first {name}: {power[name][0]} against {cells[name]}")

    def area(name, cell_masters=masters, cell_list=cells):
        width, height, _ = cell_masters[cell_list[name]]
        return width * height

    kind = {name: master_kind(master, masters[master][2]) for name, master in cells.items()}
    total = {name: power[name][4] for name in cells}
    macro_power = sum(total[name] for name in cells if kind[name] == "macro")
    cell_power = sum(total.values()) - macro_power
    signoff_cell_power = (figures["power_mw"] - figures["macro_power_mw"]) * 1e-3
    deviation = abs(cell_power - signoff_cell_power) / signoff_cell_power
    if deviation > POWER_TOLERANCE:
        fail(f"standard cells sum to {mw(cell_power)} mW in {power_path}, sign-off gives "
             f"{mw(signoff_cell_power)} mW (power_mw - macro_power_mw), {100 * deviation:.2f}% apart, "
             f"more than {100 * POWER_TOLERANCE:.1f}%")

    # ---------------------------------------------------------------------
    # Connections and the clock network
    # ---------------------------------------------------------------------

    pins_of = defaultdict(lambda: {"in": [], "out": []})
    for index, net in enumerate(nets):
        for inst, pin in net["drivers"]:
            pins_of[inst]["out"].append(index)
        for inst, pin in net["loads"]:
            pins_of[inst]["in"].append(index)
    unknown = [inst for net in nets for inst, _ in net["drivers"] + net["loads"] if inst not in cells]
    if unknown:
        fail(f"{nets_path}: {len(unknown)} pins of instances not in the layout's cell list, first {unknown[0]}")

    tree, sinks, off_tree = trace_clocks(args.clocks, nets, kind, pins_of)
    for name in tree:
        if kind[name] in ("data buffer", "inverter"):
            kind[name] = "clock buffer/inverter"

    unit = {}
    open_cells = set()
    transparent = set()
    for name in cells:
        prefix = name_unit(name)
        if kind[name] == "tap/fill/decap":
            unit[name] = "tap/fill/decap"
        elif kind[name] == "clock buffer/inverter":
            unit[name] = TREE
        elif prefix:
            unit[name] = prefix
        elif kind[name] in ("data buffer", "inverter") and not re.match(r"^_\d+_$", name):
            unit[name] = REPAIR
            transparent.add(name)
        elif kind[name] in ("logic", "data buffer", "inverter") and re.match(r"^_\d+_$|^[a-z_]+\d+$", name):
            open_cells.add(name)
        else:
            unit[name] = GLUE
    labelled = {name: label for name, label in unit.items() if label not in (TREE, REPAIR, "tap/fill/decap")}

    backward = closest_units(open_cells, transparent, labelled, nets, pins_of, True)
    left = {name for name in open_cells if name not in backward}
    forward = closest_units(left, set(), labelled, nets, pins_of, False)
    # Logic that feeds only ports or scan pins is glue.
    for name in open_cells:
        label = backward.get(name) or forward.get(name) or GLUE
        unit[name] = GLUE if label in (SCAN, OUTPUTS, INPUTS) else label
    unreached = sorted(name for name in open_cells if name not in backward and name not in forward)
    at_ports = sum(1 for name in open_cells if (backward.get(name) or forward.get(name)) in (SCAN, OUTPUTS, INPUTS))
    served = {name: backward.get(name, "nothing") for name in transparent}

    report = ["Power and cell area breakdown\n"]
    if args.source:
        report.append(f"Source: {args.source}.\n")
    report.append(f"Workload {figures['workload_ns']:,.1f} ns at TT. Power is the mean over the workload.\n")

    # ---------------------------------------------------------------------
    # a. Units and kinds
    # ---------------------------------------------------------------------

    def sums(names):
        names = list(names)
        return len(names), sum(area(name) for name in names), sum(total[name] for name in names)

    standard = [name for name in cells if kind[name] not in ("tap/fill/decap", "macro")]
    by_unit = defaultdict(list)
    for name in standard:
        by_unit[unit[name]].append(name)
    rows = []
    for label in sorted(by_unit, key=lambda label: -sums(by_unit[label])[2]):
        names = by_unit[label]
        count, cell_area, cell_watts = sums(names)
        flops = [name for name in names if kind[name] == "flop"]
        logic = [name for name in names if name in open_cells]
        rows.append([label, f"{count:,}", um2(cell_area), mw(cell_watts), share(cell_watts, cell_power),
                     f"{len(flops):,}", mw(sums(flops)[2]), f"{len(logic):,}"])
    count, cell_area, cell_watts = sums(standard)
    rows.append(["standard cells", f"{count:,}", um2(cell_area), mw(cell_watts), "100.0%",
                 f"{sum(kind[name] == 'flop' for name in standard):,}",
                 mw(sum(total[name] for name in standard if kind[name] == 'flop')), f"{len(open_cells):,}"])
    for label in ("tap/fill/decap", "macro"):
        count, cell_area, cell_watts = sums(name for name in cells if kind[name] == label)
        rows.append([label + "s" if label == "macro" else label, f"{count:,}", um2(cell_area), mw(cell_watts),
                     "", "", "", ""])
    report.append(table("a1. Standard cells by unit (logic attributed by connection, see notes)",
                        ["Unit", "Cells", "Area um2", "Power mW", "Share", "Flops", "Flops mW", "Attributed"],
                        rows))

    rows = []
    for label in KINDS:
        names = [name for name in cells if kind[name] == label]
        count, cell_area, cell_watts = sums(names)
        parts = [sum(power[name][index] for name in names) for index in (1, 2, 3)]
        rows.append([label, f"{count:,}", um2(cell_area), mw(cell_watts), *[mw(part) for part in parts],
                     share(cell_watts, cell_power) if label != "macro" else ""])
    report.append(table("a2. Cells by kind",
                        ["Kind", "Cells", "Area um2", "Power mW", "Internal", "Switching", "Leakage", "Share"], rows))

    # ---------------------------------------------------------------------
    # b. Flops behind clock gates and ungated
    # ---------------------------------------------------------------------

    flops = [name for name in cells if kind[name] == "flop"]
    unclocked = sorted(name for name in flops if name not in sinks)
    gates = sorted(name for name in cells if kind[name] == "clock gate")
    behind = defaultdict(list)
    buffers_behind = defaultdict(list)
    for name in flops:
        if name in sinks and sinks[name][2]:
            behind[sinks[name][2]].append(name)
    for name, (_, _, gate) in tree.items():
        if gate and kind[name] != "clock gate":
            buffers_behind[gate].append(name)

    rows = []
    gated_count = gated_watts = gated_all = 0
    for gate in sorted(gates, key=lambda gate: -sums(behind[gate])[2]):
        enable = activity.get(f"{gate}.ENA")
        clock_in = activity.get(f"{gate}.CLK")
        clock_out = activity.get(f"{gate}.GCLK")
        if enable is None or clock_in is None or clock_out is None:
            fail(f"clock gate {gate}: no activity for {gate}.ENA, .CLK or .GCLK in {activity_path}")
        count, _, flop_watts = sums(behind[gate])
        buffer_count, _, buffer_watts = sums(buffers_behind[gate])
        all_watts = flop_watts + buffer_watts + total[gate]
        gated_count += count
        gated_watts += flop_watts
        gated_all += all_watts
        pulses = clock_out[0] / clock_in[0] if clock_in[0] else 0.0
        rows.append([gate, cells[gate].split("_ASAP7")[0], f"{count:,}", f"{buffer_count}", f"{enable[1]:.3f}",
                     f"{pulses:.3f}", mw(flop_watts), uw(total[gate] + buffer_watts),
                     uw(flop_watts / count) if count else "-", uw(all_watts / count) if count else "-"])
    report.append(table("b1. Clock gates: flops behind each, enable rate (duty of ENA) and clock pulses "
                        "passed (GCLK over CLK toggles)",
                        ["Gate", "Cell", "Flops", "Buffers", "Enable", "Pulses", "Flops mW", "Gate+tree uW",
                         "uW/flop", "All uW/flop"], rows))

    enable_type = re.compile(r"^_(?:AL|S)?DFF(?:SR|C)?E_")
    ungated = [name for name in flops if name in sinks and not sinks[name][2]]
    roots = {root: activity.get(root) for root in args.clocks}
    for root, value in roots.items():
        if not value or value[0] <= 0:
            fail(f"clock port {root} has no toggle rate in {activity_path}")
    groups = defaultdict(list)
    for name in ungated:
        base, _, cell_type = name.partition("$")
        groups[(re.sub(r"\[\d+\]", "[]", base), cell_type)].append(name)

    def output_rate(names):
        rates = []
        for name in names:
            value = activity.get(f"{name}.QN")
            if value is None:
                fail(f"flop {name}: no activity for {name}.QN in {activity_path}")
            rates.append(value[0] / (roots[sinks[name][0]][0] / 2))
        return sum(rates) / len(rates)

    rows = []
    for (register, cell_type), names in sorted(groups.items(), key=lambda item: -sums(item[1])[2])[:args.top]:
        count, _, watts = sums(names)
        rows.append([register, cell_type.strip("_") or "-", "yes" if enable_type.match(cell_type) else "no",
                     f"{count:,}", mw(watts), uw(watts / count), f"{output_rate(names):.3f}"])
    report.append(table(f"b2. Ungated flops by register, largest {args.top} by power (QN toggles a clock cycle)",
                        ["Register", "Type", "Enable", "Flops", "Power mW", "uW/flop", "QN rate"], rows))

    classes = [("behind a clock gate", [name for gate in gates for name in behind[gate]]),
               ("ungated, enable register", [name for name in ungated if enable_type.match(name.partition("$")[2])]),
               ("ungated, no enable", [name for name in ungated if not enable_type.match(name.partition("$")[2])])]
    rows = []
    for label, names in classes:
        count, cell_area, watts = sums(names)
        rows.append([label, f"{count:,}", um2(cell_area), mw(watts), uw(watts / count) if count else "-",
                     f"{output_rate(names):.3f}" if names else "-"])
    rows.append(["all flops", f"{len(flops):,}", um2(sums(flops)[1]), mw(sums(flops)[2]),
                 uw(sums(flops)[2] / len(flops)), ""])
    report.append(table("b3. Flops gated and ungated",
                        ["Flops", "Count", "Area um2", "Power mW", "uW/flop", "QN rate"], rows))
    report.append(f"Gated flops with their gates and gated tree: {uw(gated_all / gated_count) if gated_count else '-'} "
                  f"uW a flop ({gated_count:,} flops, {mw(gated_all)} mW).\n")

    # ---------------------------------------------------------------------
    # c. Clock tree by level
    # ---------------------------------------------------------------------

    rows = []
    for root in args.clocks:
        depth = max([level for (clock, level, _) in tree.values() if clock == root] + [0])
        for level in range(0, depth + 1):
            members = [name for name, (clock, at, _) in tree.items() if clock == root and at == level]
            kinds = Counter(kind[name] for name in members)
            level_sinks = [name for name, (clock, at, _) in sinks.items() if clock == root and at == level]
            sink_kinds = Counter(kind[name] for name in level_sinks)
            count, cell_area, watts = sums(members)
            sink_watts = sum(total[name] for name in level_sinks if kind[name] == "flop")
            gated = sum(1 for name in members if tree[name][2] and kind[name] != "clock gate")
            rows.append([root, level, kinds["clock buffer/inverter"], gated, kinds["clock gate"], um2(cell_area),
                         mw(watts), f"{sink_kinds['flop']:,}", sink_kinds["macro"], mw(sink_watts)])
    report.append(table("c. Clock tree by level from each root (level 0 is the port's net; sinks hang on the nets "
                        "that the level drives)",
                        ["Root", "Level", "Buffers/inv", "Behind gates", "Gates", "Area um2", "Power mW", "Flops",
                         "Macros", "Flops mW"], rows))

    # ---------------------------------------------------------------------
    # d. Cells by the stage that added or resized them
    # ---------------------------------------------------------------------

    rows = []
    resized_rows = []
    others = set()
    for (before_name, (before_masters, before)), (after_name, (after_masters, after)) in zip(
            zip(args.stages, stages), zip(args.stages[1:], stages[1:])):
        step = f"{before_name} to {after_name}"
        work = STAGE_WORK.get(after_name, after_name)
        added = defaultdict(list)
        removed = defaultdict(list)
        for name in after.keys() - before.keys():
            added[name_class(name, after[name], after_masters[after[name]][2])].append(name)
        for name in before.keys() - after.keys():
            removed[name_class(name, before[name], before_masters[before[name]][2])].append(name)
        others.update(label for label in added.keys() | removed.keys() if label.startswith("other"))
        for label in sorted(added.keys() | removed.keys()):
            new = added.get(label, [])
            new_area = sum(area(name, after_masters, after) for name in new)
            gone_area = sum(area(name, before_masters, before) for name in removed.get(label, []))
            kept = [name for name in new if name in cells]
            rows.append([step, work, label, f"{len(new):,}", f"{len(removed.get(label, [])):,}",
                         f"{new_area - gone_area:+,.1f}", f"{len(kept):,}", mw(sum(total[name] for name in kept))])
        changes = defaultdict(list)
        for name in before.keys() & after.keys():
            if before[name] != after[name]:
                old_stem, new_stem = (re.sub(r"_ASAP7_75t_\w+$", "", master) for master in (before[name], after[name]))
                if old_stem.startswith("DFF") and new_stem.startswith("SDF"):
                    changes["scan swap"].append(name)
                elif old_stem == new_stem:
                    changes["threshold swap"].append(name)
                else:
                    changes["size change"].append(name)
        if not added and not removed and not changes:
            rows.append([step, work, "no change", "0", "0", "+0.0", "-", "-"])
        for label in sorted(changes):
            names = changes[label]
            delta = sum(area(name, after_masters, after) - area(name, before_masters, before) for name in names)
            kept = [name for name in names if name in cells]
            resized_rows.append([step, label, f"{len(names):,}", f"{delta:+,.1f}", f"{len(kept):,}",
                                 mw(sum(total[name] for name in kept))])
    report.append(table("d1. Cells added and removed by stage, by the names the steps give them "
                        "(area net of the removed; power of the added cells left in the final layout)",
                        ["Stages", "Work", "Class", "Added", "Removed", "Area um2", "In final", "Final mW"], rows))
    report.append(table("d2. Cells resized by stage (same name, other master)",
                        ["Stages", "Change", "Cells", "Area um2", "In final", "Final mW"], resized_rows))

    origin = {}
    for stage, (_, stage_cells) in zip(args.stages, stages):
        for name in stage_cells:
            origin.setdefault(name, stage)
    rows = []
    for stage in args.stages:
        labels = {name: name_class(name, cells[name], masters[cells[name]][2]) for name in cells if origin[name] == stage}
        for label in sorted(set(labels.values())):
            names = [name for name in labels if labels[name] == label]
            count, cell_area, watts = sums(names)
            rows.append([stage, label, f"{count:,}", um2(cell_area), mw(watts)])
    report.append(table("d3. Final cells by the stage whose database first holds their name",
                        ["First in", "Class", "Cells", "Area um2", "Power mW"], rows))

    rows = []
    previous = None
    for stage, (stage_masters, stage_cells) in zip(args.stages, stages):
        names = [name for name, master in stage_cells.items()
                 if master_kind(master, stage_masters[master][2]) not in ("tap/fill/decap", "macro")]
        stage_area = sum(area(name, stage_masters, stage_cells) for name in names)
        change = f"{stage_area - previous:+,.1f}" if previous is not None else ""
        rows.append([stage, f"{len(names):,}", um2(stage_area), change])
        previous = stage_area
    report.append(table("d4. Standard cells of each stage database (no taps, fill or macros)",
                        ["Stage", "Cells", "Area um2", "Change"], rows))

    repair_classes = defaultdict(list)
    for name in transparent:
        repair_classes[(name_class(name, cells[name], masters[cells[name]][2]), served[name])].append(name)
    rows = []
    for (label, served_unit), names in sorted(repair_classes.items(), key=lambda item: -sums(item[1])[2]):
        count, cell_area, watts = sums(names)
        rows.append([label, served_unit, f"{count:,}", um2(cell_area), mw(watts)])
    report.append(table("d5. Repair buffers by the unit whose cells they feed", ["Class", "Feeds", "Cells",
                                                                                 "Area um2", "Power mW"], rows))

    # ---------------------------------------------------------------------
    # Totals against sign-off, and what was left unclassified
    # ---------------------------------------------------------------------

    synth_masters, synth_cells = stages[0]
    synthesis = [name for name in synth_cells if synth_masters[synth_cells[name]][2] != "BLOCK"]
    standard_count, standard_area, _ = sums(standard)
    flop_watts = sum(total[name] for name in flops)
    combinational = sum(total[name] for name in standard if kind[name] in ("logic", "inverter", "data buffer"))
    clock_watts = sum(total[name] for name in standard if kind[name] in ("clock buffer/inverter", "clock gate"))
    rows = [
        ["standard-cell power mW", "power_mw - macro_power_mw", mw(cell_power), f"{signoff_cell_power * 1e3:.3f}",
         f"{100 * deviation:.3f}%"],
        ["macro power mW (instances)", "macro_power_mw", mw(macro_power), f"{figures['macro_power_mw']:.3f}",
         f"{figures['macro_power_mw'] - macro_power * 1e3:+.3f} mW"],
        ["flops mW", "sequential_power_mw", mw(flop_watts), f"{figures.get('sequential_power_mw', 0):.3f}", ""],
        ["logic, inverters, data buffers mW", "combinational_power_mw", mw(combinational),
         f"{figures.get('combinational_power_mw', 0):.3f}", ""],
        ["clock tree and gates mW", "clock_power_mw", mw(clock_watts), f"{figures['clock_power_mw']:.3f}", ""],
        [f"cells in {args.stages[0]}", "synth_cells", f"{len(synthesis):,}", f"{figures['synth_cells']:,}", ""],
        ["standard cells, no taps or fill", "placed_cells", f"{standard_count:,}", f"{figures['placed_cells']:,}", ""],
        ["their area um2", "cell_area_um2", um2(standard_area), f"{figures['cell_area_um2']:,.1f}", ""],
    ]
    report.append(table("e. Totals against the sign-off report",
                        ["Figure", "Sign-off figure", "Here", "Sign-off", "Difference"], rows))

    notes = [
        f"Clock loads off the tree (neither tree cell nor sink): {len(off_tree)}"
        + (f", first {off_tree[0][0]}/{off_tree[0][1]}" if off_tree else ""),
        f"Flops reached from no clock root: {len(unclocked)}" + (f", first {unclocked[0]}" if unclocked else ""),
        f"Logic cells given a unit by their loads: {len(backward.keys() & open_cells):,}, by their drivers: "
        f"{len(forward):,}, by neither: {len(unreached):,}" + (f" ({unreached[0]} first)" if unreached else "")
        + f"; {at_ports:,} of them reach only ports or scan pins and count as {GLUE}",
        f"Clock gates behind another gate: {sum(1 for gate in gates if tree.get(gate, (0, 0, None))[2])}",
        "Added or removed cells of no known class: " + (", ".join(sorted(others)) or "none"),
    ]
    report.append("Notes\n\n" + "\n".join(f"- {note}" for note in notes) + "\n")

    os.makedirs(args.out, exist_ok=True)
    path = os.path.join(args.out, "breakdown.txt")
    with open(path + ".new", "w") as output:
        output.write("\n".join(report))
    os.replace(path + ".new", path)
    print(f"power_breakdown: PASS {path}: standard cells {mw(cell_power)} mW against sign-off "
          f"{signoff_cell_power * 1e3:.3f} mW ({100 * deviation:.3f}%), {len(cells):,} instances matched")


if __name__ == "__main__":
    main()
