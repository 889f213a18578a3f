#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# sram_hold_buffers.py : hold buffers on the SRAM inputs of a DEF
# ---------------------------------------------------------------------------
"""Counts the hold repair's buffers of a routed DEF and those that end on an
SRAM input pin, directly or through other hold buffers, by macro. Exits 1
on a DEF without components, nets or macros."""

import argparse
import collections
import re
import sys

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)")
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")


def fail(message):
    print(f"sram_hold_buffers: FAIL {message}", file=sys.stderr)
    sys.exit(1)


def read_def(path):
    cells = {}
    nets = []
    section = None
    statement = ""
    with open(path) as handle:
        for line in handle:
            word = line.split()[0] if line.split() else ""
            if word in ("COMPONENTS", "NETS"):
                section = word
                continue
            if word == "END" and len(line.split()) > 1 and line.split()[1] in ("COMPONENTS", "NETS"):
                section = None
                continue
            if section is None:
                continue
            statement += line
            if not line.rstrip().endswith(";"):
                continue
            if section == "COMPONENTS":
                match = COMPONENT.match(statement)
                if not match:
                    fail(f"unparsed component: {statement.strip()[:80]}")
                cells[match.group(1).replace("\\", "")] = match.group(2)
            else:
                pins = [(inst.replace("\\", ""), pin) for inst, pin in CONNECTION.findall(statement.split("+")[0])]
                nets.append(pins)
            statement = ""
    if not cells:
        fail(f"{path} has no components")
    if not nets:
        fail(f"{path} has no nets")
    return cells, nets


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--prefix", default="hold", help="name prefix of the hold repair's buffers")
    parser.add_argument("--macro", default="fakeram", help="cell name prefix of the SRAMs")
    args = parser.parse_args()

    cells, nets = read_def(args.def_file)
    macros = {name for name, cell in cells.items() if cell.startswith(args.macro)}
    if not macros:
        fail(f"no {args.macro} macro in {args.def_file}")
    holds = {name for name in cells if re.match(re.escape(args.prefix) + r"\d+$", name)}

    # Output net of each buffer, and the loads of each net
    drives = {}
    loads_of = []
    for pins in nets:
        loads_of.append(pins)
        for inst, pin in pins:
            if inst in holds and pin == "Y":
                drives[inst] = len(loads_of) - 1

    # Buffers whose output reaches an SRAM pin through hold buffers alone
    ends = {}
    for name, index in drives.items():
        for inst, pin in loads_of[index]:
            if inst in macros:
                ends[name] = inst
    changed = True
    while changed:
        changed = False
        for name, index in drives.items():
            if name in ends:
                continue
            for inst, pin in loads_of[index]:
                if inst in ends and pin == "A":
                    ends[name] = ends[inst]
                    changed = True
                    break

    by_macro = collections.Counter(ends.values())
    print(f"sram_hold_buffers: {len(holds)} hold buffers, {len(ends)} of them on SRAM inputs")
    for macro in sorted(macros):
        print(f"sram_hold_buffers: {macro:28s} {by_macro[macro]:5d}")


if __name__ == "__main__":
    main()
