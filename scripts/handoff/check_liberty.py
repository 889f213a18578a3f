# ---------------------------------------------------------------------------
# check_liberty.py : timing abstract against flat timing, port by port
# ---------------------------------------------------------------------------

import argparse
import re
import sys


def fail(message):
    print(f"check_liberty: FAIL {message}")
    sys.exit(1)


def read_text(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")


# ---------------------------------------------------------------------------
# Wrapper
# ---------------------------------------------------------------------------

def write_wrapper(args):
    text = read_text(args.netlist)
    header = re.search(rf"^module {re.escape(args.top)} \((.*?)\);\n", text, re.S | re.M)
    if not header:
        fail(f"{args.netlist}: no module {args.top}")
    ports = []
    for line in text[header.end():].splitlines():
        line = line.strip()
        if not line:
            continue
        if not re.match(r"(input|output|inout)\s", line):
            break
        match = re.fullmatch(r"(input|output|inout)\s+(\[\d+:\d+\]\s+)?([A-Za-z_]\w*);", line)
        if not match:
            fail(f"{args.netlist}: unparsed port line: {line}")
        ports.append((match.group(1), match.group(2) or "", match.group(3)))
    if not ports:
        fail(f"{args.netlist}: module {args.top} has no ports")

    names = [name for _, _, name in ports]
    lines = [f"module {args.wrapper} ({', '.join(names)});"]
    lines += [f"  {direction} {width}{name};" for direction, width, name in ports]
    lines.append(f"  {args.top} block ({', '.join(f'.{name}({name})' for name in names)});")
    lines.append("endmodule")
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")


# ---------------------------------------------------------------------------
# Port constraints
# ---------------------------------------------------------------------------

# Budgets that count from a register's clock pin inside the block, and the
# exceptions between its registers, cannot be applied to the abstract. Both
# sessions drop them, so that they time the ports under the same constraints.
def write_port_sdc(args):
    text = read_text(args.sdc).replace("\\\n", " ")
    kept = []
    for line in text.splitlines():
        command = line.split(None, 1)[0] if line.strip() else ""
        if command == "current_design":
            continue
        line = re.sub(r" -reference_pin \[get_pins \{[^}]*\}\]", "", line)
        if "[get_pins" in line or "[get_cells" in line:
            continue
        kept.append(line)
    if not any(line.startswith("create_clock") for line in kept):
        fail(f"{args.sdc}: no clock")
    with open(args.out, "w") as handle:
        handle.write("\n".join(kept) + "\n")


# ---------------------------------------------------------------------------
# Comparison
# ---------------------------------------------------------------------------

def read_slacks(path):
    lines = read_text(path).splitlines()
    if not lines or not re.match(r"# port slack \(ps\) of \S+, \d+ ports: port setup hold$", lines[0]):
        fail(f"{path}: no slack header")
    slacks = {}
    for number, line in enumerate(lines[1:], 2):
        words = line.split()
        if len(words) != 3:
            fail(f"{path}:{number}: unparsed line: {line}")
        try:
            slacks[words[0]] = [None if word == "none" else float(word) for word in words[1:]]
        except ValueError:
            fail(f"{path}:{number}: unparsed slack: {line}")
    if not slacks:
        fail(f"{path}: no ports")
    return slacks


# A port whose slack through the abstract is better than flat timing fails
# the check. Pessimistic deviations are counted against the target.
def compare(args):
    flat = read_slacks(args.flat)
    abstract = read_slacks(args.abstract)
    if set(flat) != set(abstract):
        missing = sorted(set(flat) ^ set(abstract))
        fail(f"{args.corner}: ports differ between flat timing and the abstract: {' '.join(missing[:5])}")

    checks = [(0, "setup")] if "setup" in args.checks else []
    checks += [(1, "hold")] if "hold" in args.checks else []
    skipped = set(args.skip)
    worst = {kind: (0.0, None) for _, kind in checks}
    optimistic = []
    beyond = []
    unmatched = []
    timed = 0
    for port in sorted(flat):
        for index, kind in checks:
            flat_slack, abstract_slack = flat[port][index], abstract[port][index]
            if f"{port}:{kind}" in skipped:
                skipped.discard(f"{port}:{kind}")
                print(f"check_liberty: {args.corner} {port} {kind} not compared: flat {flat_slack} ps, "
                      f"abstract {abstract_slack} ps")
                continue
            if flat_slack is None and abstract_slack is None:
                continue
            if flat_slack is None or abstract_slack is None:
                unmatched.append(f"{port} {kind}: flat {flat_slack}, abstract {abstract_slack}")
                continue
            timed += 1
            deviation = abstract_slack - flat_slack
            if worst[kind][1] is None or deviation > worst[kind][0]:
                worst[kind] = (deviation, port)
            line = f"{port} {kind}: flat {flat_slack:.2f} ps, abstract {abstract_slack:.2f} ps"
            if deviation > args.tolerance_ps:
                optimistic.append((deviation, f"{line}, optimistic by {deviation:.2f} ps"))
            elif -deviation > max(args.within_ps, args.within_pct / 100.0 * abs(flat_slack)):
                beyond.append((-deviation, f"{line}, pessimistic by {-deviation:.2f} ps"))
    if timed == 0:
        fail(f"{args.corner}: no port is timed")
    unknown = [entry for entry in skipped
               if entry.split(":")[0] not in flat or entry.split(":")[-1] not in ("setup", "hold")]
    if unknown:
        fail(f"{args.corner}: no such port or check to leave out: {' '.join(sorted(unknown))}")

    for kind, (deviation, port) in worst.items():
        print(f"check_liberty: {args.corner} {kind}: most optimistic deviation {deviation:+.2f} ps at {port}")
    if beyond:
        beyond.sort(reverse=True)
        print(f"check_liberty: {args.corner} target missed: {len(beyond)} port slacks pessimistic by more than "
              f"{args.within_ps} ps and {args.within_pct}%, worst {beyond[0][0]:.2f} ps")
        for _, entry in beyond[:args.listed]:
            print(f"check_liberty: {args.corner} {entry}")
    else:
        print(f"check_liberty: {args.corner} target met: no port slack pessimistic by more than "
              f"{args.within_ps} ps and {args.within_pct}%")
    for entry in unmatched[:50]:
        print(f"check_liberty: {args.corner} {entry}")
    for _, entry in sorted(optimistic, reverse=True)[:50]:
        print(f"check_liberty: {args.corner} {entry}")
    if unmatched or optimistic:
        fail(f"{args.corner}: {len(optimistic)} port slacks better through the abstract than flat by more "
             f"than {args.tolerance_ps} ps, {len(unmatched)} timed on one side only")
    print(f"check_liberty: PASS {args.corner}, no port slack of {timed} better through the abstract than "
          f"flat by more than {args.tolerance_ps} ps")
    if args.target and beyond:
        print(f"check_liberty: MISS {args.corner}: {len(beyond)} port slacks pessimistic by more than "
              f"{args.within_ps} ps and {args.within_pct}%, worst {beyond[0][0]:.2f} ps")
        sys.exit(1)


parser = argparse.ArgumentParser()
commands = parser.add_subparsers(dest="command", required=True)

wrapper = commands.add_parser("wrapper")
wrapper.add_argument("--netlist", required=True)
wrapper.add_argument("--top", required=True)
wrapper.add_argument("--wrapper", required=True)
wrapper.add_argument("--out", required=True)
wrapper.set_defaults(run=write_wrapper)

port_sdc = commands.add_parser("sdc")
port_sdc.add_argument("--sdc", required=True)
port_sdc.add_argument("--out", required=True)
port_sdc.set_defaults(run=write_port_sdc)

comparison = commands.add_parser("compare")
comparison.add_argument("--flat", required=True)
comparison.add_argument("--abstract", required=True)
comparison.add_argument("--corner", required=True)
comparison.add_argument("--checks", default="setup,hold")
comparison.add_argument("--tolerance-ps", type=float, default=0.05)
comparison.add_argument("--within-ps", type=float, default=1.0)
comparison.add_argument("--within-pct", type=float, default=1.0)
comparison.add_argument("--skip", action="append", default=[], metavar="PORT:CHECK")
comparison.add_argument("--listed", type=int, default=10)
comparison.add_argument("--target", action="store_true",
                        help="also fail on pessimism beyond --within-ps and --within-pct")
comparison.set_defaults(run=compare)

arguments = parser.parse_args()
arguments.run(arguments)
