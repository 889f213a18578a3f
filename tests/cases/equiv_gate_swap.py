#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# equiv_gate_swap.py : netlist copy with one gate turned
# ---------------------------------------------------------------------------
#
# tests/cases/equiv_gate_swap.py NETLIST OUT [REGISTER]
#
# The gate that drives the data pin of REGISTER (by default the AHB ready
# register) becomes its dual, an OR3 an AND3 say. The equivalence check must
# find the difference and fail.
import re
import sys

DUAL = {"AND": "OR", "OR": "AND", "NAND": "NOR", "NOR": "NAND", "XOR": "XNOR", "XNOR": "XOR"}

netlist, out = sys.argv[1:3]
register = sys.argv[3] if len(sys.argv) > 3 else "u_regs.ready_reg"

with open(netlist) as file:
    text = file.read()
cells = list(re.finditer(r"^[ \t]*(\w+)[ \t]+(\\?\S+)\s*\((.*?)\);", text, re.S | re.M))

flops = [cell for cell in cells if register in cell.group(2)]
if len(flops) != 1:
    sys.exit(f"equiv_gate_swap: {len(flops)} registers match {register} in {netlist}")
data = re.search(r"\.D\(\s*(\S+?)\s*\)", flops[0].group(3)).group(1)
drivers = [cell for cell in cells if re.search(r"\.Y\(\s*" + re.escape(data) + r"\s*\)", cell.group(3))]
kind = re.match(r"[A-Z]+", drivers[0].group(1)).group(0) if drivers else ""
if kind not in DUAL:
    sys.exit(f"equiv_gate_swap: no AND, OR or XOR gate drives {data} in {netlist}")

gate = drivers[0]
master = DUAL[kind] + gate.group(1)[len(kind):]
with open(out, "w") as file:
    file.write(text[:gate.start(1)] + master + text[gate.end(1):])
print(f"equiv_gate_swap: {gate.group(2)} {gate.group(1)} -> {master}, data of {flops[0].group(2)}")
