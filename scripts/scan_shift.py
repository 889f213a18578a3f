#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# scan_shift.py : cell models and chain table for the shift run
# ---------------------------------------------------------------------------

import argparse
import pathlib
import re
import sys

CHAINS = 16
CORE_CHAINS = 15

# The platform has models of the RVT cells only. LVT and SLVT cells have the
# same function, so their models are copies under the other names.
MODEL_FILES = [
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "asap7sc7p5t_SEQ_RVT_TT_220101.v",
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
    "empty.v",
]
FLAVORS = ["R", "L", "SL"]


class ScanError(Exception):
    pass


# ---------------------------------------------------------------------------
# Cell models
# ---------------------------------------------------------------------------

def write_cells(model_dir, path):
    primitives = {}
    modules = {}
    for name in MODEL_FILES:
        source = model_dir / name
        if not source.is_file():
            raise ScanError(f"cell models {source} not found")
        text = source.read_text()
        for match in re.finditer(r"^primitive\s+(\w+).*?^endprimitive", text, re.M | re.S):
            primitives.setdefault(match.group(1), match.group(0))
        for match in re.finditer(r"^module\s+(\w+).*?^endmodule", text, re.M | re.S):
            modules.setdefault(match.group(1), match.group(0))
    if not modules:
        raise ScanError(f"no cell models read from {model_dir}")

    lines = ["`timescale 1ns/10ps", ""]
    lines += list(primitives.values())
    for cell, body in modules.items():
        if not cell.endswith("_ASAP7_75t_R"):
            raise ScanError(f"cell model {cell} has no RVT name")
        stem = cell[: -len("R")]
        for flavor in FLAVORS:
            lines.append(re.sub(r"^module\s+\w+", f"module {stem}{flavor}", body, count=1))
    path.write_text("\n\n".join(lines) + "\n")
    return len(modules)


# ---------------------------------------------------------------------------
# Chain order and netlist
# ---------------------------------------------------------------------------

def read_chains(path):
    chains = {}
    current = None
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        header = re.fullmatch(r"chain (\d+) (clk|fclk) (\d+) scan_in\[(\d+)\] scan_out\[(\d+)\]", line)
        if header:
            chain = int(header.group(1))
            if int(header.group(4)) != chain or int(header.group(5)) != chain or chain in chains:
                raise ScanError(f"{path}:{number}: chain {chain} header does not name its own ports")
            current = {"clock": header.group(2), "length": int(header.group(3)), "flops": []}
            chains[chain] = current
        elif line.startswith("  ") and current is not None and line.strip():
            current["flops"].append(line.strip())
        else:
            raise ScanError(f"{path}:{number}: line not understood: {line}")

    if sorted(chains) != list(range(CHAINS)):
        raise ScanError(f"{path}: chains {sorted(chains)}, expected 0 to {CHAINS - 1}")
    for chain, entry in chains.items():
        clock = "clk" if chain < CORE_CHAINS else "fclk"
        if entry["clock"] != clock:
            raise ScanError(f"{path}: chain {chain} is on {entry['clock']}, expected {clock}")
        if len(entry["flops"]) != entry["length"]:
            raise ScanError(f"{path}: chain {chain} lists {len(entry['flops'])} flops for length {entry['length']}")
    return chains


def read_cells_of_instances(path):
    cells = {}
    pattern = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(", re.M)
    for match in pattern.finditer(path.read_text()):
        name = match.group(2)
        if name.startswith("\\"):
            name = name[1:]
        cells[name] = match.group(1)
    if not cells:
        raise ScanError(f"{path}: no cell instances found")
    return cells


def chain_inversions(chains, cells):
    inversions = {}
    for chain, entry in chains.items():
        count = 0
        for flop in entry["flops"]:
            cell = cells.get(flop)
            if cell is None:
                raise ScanError(f"chain {chain}: flop {flop} is not in the netlist")
            if not cell.startswith("SDFH"):
                raise ScanError(f"chain {chain}: {flop} is a {cell}, not a scan flop")
            count += 1
        inversions[chain] = count
    return inversions


# ---------------------------------------------------------------------------
# Main
# ---------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--models", required=True, type=pathlib.Path)
    parser.add_argument("--netlist", required=True, type=pathlib.Path)
    parser.add_argument("--chains", required=True, type=pathlib.Path)
    parser.add_argument("--sources", nargs="+", required=True)
    parser.add_argument("--out", required=True, type=pathlib.Path)
    args = parser.parse_args()

    try:
        for path in (args.netlist, args.chains):
            if not path.is_file():
                raise ScanError(f"{path} not found")
        args.out.mkdir(parents=True, exist_ok=True)
        models = write_cells(args.models, args.out / "cells.v")
        chains = read_chains(args.chains)
        inversions = chain_inversions(chains, read_cells_of_instances(args.netlist))
    except ScanError as error:
        print(f"scan_shift: {error}")
        return 1

    files = [str((args.out / "cells.v").resolve())]
    files += [str(pathlib.Path(source).resolve()) for source in args.sources]
    files.append(str(args.netlist.resolve()))
    for chain in range(CHAINS):
        files.append(f"+length{chain}={chains[chain]['length']}")
        files.append(f"+inversions{chain}={inversions[chain]}")
    (args.out / "files.f").write_text("\n".join(files) + "\n")

    for chain in range(CHAINS):
        print(f"scan_shift: chain {chain} {chains[chain]['clock']} length {chains[chain]['length']} "
              f"inversions {inversions[chain]}")
    print(f"scan_shift: {models} cell models in {len(FLAVORS)} flavors")
    return 0


if __name__ == "__main__":
    sys.exit(main())
