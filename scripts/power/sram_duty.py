# ---------------------------------------------------------------------------
# sram_duty.py : SRAM access duty and clock-gating savings
# ---------------------------------------------------------------------------

import argparse
import csv
import gzip
import os
import re
import sys

# Instance, Liberty cell and the phases of a phase enable. The face FIFO
# serves egress beats in any phase, so its phase enable is always on.
MACROS = [
    ("u_stage.bank0", "fakeram_256x128", ("intake", "scatter")),
    ("u_stage.bank1", "fakeram_256x128", ("intake", "scatter")),
    ("u_stage.bank2", "fakeram_256x128", ("intake", "scatter")),
    ("u_stage.bank3", "fakeram_256x128", ("intake", "scatter")),
    ("u_sorted.bank0", "fakeram_256x128", ("scatter", "drain")),
    ("u_sorted.bank1", "fakeram_256x128", ("scatter", "drain")),
    ("u_sorted.bank2", "fakeram_256x128", ("scatter", "drain")),
    ("u_sorted.bank3", "fakeram_256x128", ("scatter", "drain")),
    ("u_migrate.fifo_ram", "fakeram7_64x256", ("idle", "intake", "prefix", "scatter", "drain")),
]
PHASES = ["idle", "intake", "prefix", "scatter", "drain"]
ENABLES = ["none", "phase", "cycle", "register"]

# Liberty clock-pin energy the released figures rest on, and how far a
# cell may be from it before the estimate is refused
RELEASED_ENERGY_PJ = 2.69
ENERGY_TOLERANCE = 0.005

# A period taken from the probe's time stamps may differ this much from
# the one asked for.
PERIOD_TOLERANCE = 0.01

CYCLE_LINE = re.compile(r"^sram_duty (\d+) ([0-9.]+) ([01xz]{5}) ([01xz]+) ([01xz]+) ([01xz]+)$")
END_LINE = re.compile(r"^sram_duty end (\d+) ([0-9.]+)$")


def fail(message):
    print(f"sram_duty: FAIL {message}")
    sys.exit(1)


def open_input(path):
    if not os.path.isfile(path):
        fail(f"missing input {path}")
    if path.endswith(".gz"):
        return gzip.open(path, "rt")
    return open(path)


# ---------------------------------------------------------------------------
# Liberty
# ---------------------------------------------------------------------------

def clock_energy_pj(liberty_dir, cell):
    path = os.path.join(liberty_dir, f"{cell}.lib")
    with open_input(path) as handle:
        text = handle.read()

    unit = re.search(r"capacitive_load_unit\s*\(\s*([0-9.]+)\s*,\s*(\w+)\s*\)", text)
    volt = re.search(r'voltage_unit\s*:\s*"?1V"?', text)
    if not unit or not volt:
        fail(f"{path}: no capacitance or voltage unit")
    scale = {"pf": 1.0, "ff": 1e-3}.get(unit.group(2).lower())
    if scale is None:
        fail(f"{path}: capacitance unit {unit.group(2)} not known")
    scale *= float(unit.group(1))

    pin = re.search(r"pin\s*\(\s*clk\s*\)\s*\{(.*?)\n\s*\}\s*\n\s*(pin|bus)\s*\(", text, re.S)
    if not pin:
        fail(f"{path}: no clk pin")
    energy = {}
    for edge in ("rise_power", "fall_power"):
        table = re.search(edge + r"\s*\([^)]*\)\s*\{.*?values\s*\(\s*\"([^\"]+)\"", pin.group(1), re.S)
        if not table:
            fail(f"{path}: clk pin has no {edge}")
        values = [float(value) for value in table.group(1).split(",")]
        energy[edge] = max(values) * scale
    return energy["rise_power"] + energy["fall_power"]


# ---------------------------------------------------------------------------
# Probe log
# ---------------------------------------------------------------------------

class Macro:
    def __init__(self, name, cell, phases):
        self.name = name
        self.cell = cell
        self.phases = phases
        self.reads = 0
        self.writes = 0
        self.unknown = 0
        self.access_by_phase = {phase: 0 for phase in PHASES + ["unknown"]}
        self.enabled = {enable: 0 for enable in ENABLES}
        self.missed = {enable: 0 for enable in ENABLES}


def read_log(path, period_ns):
    names = [name for name, _, _ in MACROS]
    macros = {name: Macro(name, cell, phases) for name, cell, phases in MACROS}
    order = None
    phase_cycles = {phase: 0 for phase in PHASES + ["unknown"]}
    cycles = 0
    first_time = None
    last_time = None
    end = None
    passed = False

    with open_input(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            where = f"{path}:{number}"
            if line == "BENCH PASS":
                passed = True
            if line.startswith("ERROR") or line == "BENCH FAIL":
                fail(f"{where}: the run reported an error: {line[:100]}")
            if not line.startswith("sram_duty"):
                continue

            # Header lines
            if line.startswith("sram_duty macros "):
                order = line.split()[2:]
                missing = [name for name in names if name not in order]
                extra = [name for name in order if name not in names]
                if missing:
                    fail(f"{where}: macro {', '.join(missing)} not in the probe")
                if extra:
                    fail(f"{where}: macro {', '.join(extra)} not known")
                if len(set(order)) != len(order):
                    fail(f"{where}: a macro listed twice")
                continue
            if line.startswith("sram_duty phases "):
                if line.split()[2:] != PHASES:
                    fail(f"{where}: phases {line.split()[2:]}, expected {PHASES}")
                continue
            if line.startswith("sram_duty fields "):
                continue

            ending = END_LINE.match(line)
            if ending:
                end = (int(ending.group(1)), float(ending.group(2)))
                continue

            match = CYCLE_LINE.match(line)
            if not match or order is None:
                fail(f"{where}: unparsed line: {line[:100]}")
            cycle, time_ns, phase_bits, ce, we, register = match.groups()
            if len(ce) != len(order) or len(we) != len(order) or len(register) != len(order):
                fail(f"{where}: unparsed line, {len(order)} macros: {line[:100]}")
            if int(cycle) != cycles:
                fail(f"{where}: cycle {cycle} where {cycles} was expected")
            time_ns = float(time_ns)
            if first_time is None:
                first_time = time_ns
            last_time = time_ns
            cycles += 1

            # One-hot phase, unknown before the reset acts
            phase = "unknown"
            if phase_bits.count("1") == 1 and set(phase_bits) <= {"0", "1"}:
                phase = PHASES[phase_bits.index("1")]
            phase_cycles[phase] += 1

            for index, name in enumerate(order):
                macro = macros[name]
                enable = ce[index]
                if enable not in "01":
                    macro.unknown += 1
                access = enable == "1"
                if access and we[index] == "1":
                    macro.writes += 1
                elif access and we[index] == "0":
                    macro.reads += 1
                elif access:
                    macro.unknown += 1
                if access:
                    macro.access_by_phase[phase] += 1

                # An unknown enable opens the gate, as a latch would pass it.
                on = {
                    "none": True,
                    "phase": phase in macro.phases or phase == "unknown",
                    "cycle": enable != "0",
                    "register": register[index] != "0",
                }
                for kind, value in on.items():
                    if value:
                        macro.enabled[kind] += 1
                    elif access:
                        macro.missed[kind] += 1

    if order is None and cycles == 0:
        fail(f"{path}: empty log, no probe output")
    if order is None:
        fail(f"{path}: no macro list")
    if not passed:
        fail(f"{path}: the run did not end in BENCH PASS")
    if end is None:
        fail(f"{path}: no end line, the run was cut short")
    if end[0] != cycles:
        fail(f"{path}: end line gives {end[0]} cycles, the log holds {cycles}")
    if cycles < 2:
        fail(f"{path}: {cycles} cycles")

    measured = (last_time - first_time) / (cycles - 1)
    if abs(measured - period_ns) > PERIOD_TOLERANCE * period_ns:
        fail(f"{path}: clock period {measured:.4f} ns, expected {period_ns} ns")

    return {
        "path": path,
        "period_ns": period_ns,
        "cycles": cycles,
        "window_ns": end[1],
        "phase_cycles": phase_cycles,
        "macros": [macros[name] for name in names],
    }


# ---------------------------------------------------------------------------
# Report
# ---------------------------------------------------------------------------

def saving_mw(macro, energy, cycles, window_ns, kind):
    return energy[macro.cell] * (cycles - macro.enabled[kind]) / window_ns


def report(runs, energy, targets, shift_period_ns, out):
    lines = []
    rows = []

    lines.append("Clock-pin energy per cycle, Liberty at the typical corner")
    for cell, value in energy.items():
        lines.append(f"  {cell:<18} {value:7.3f} pJ")
    lines.append("")

    for run in runs:
        cycles = run["cycles"]
        window = run["window_ns"]
        frequency = 1.0 / run["period_ns"]
        lines.append(f"Run {os.path.basename(run['path'])}: {run['period_ns']} ns, "
                     f"{cycles} cycles, window 0 to {window:.1f} ns")
        phase_text = ", ".join(f"{phase} {count}" for phase, count in run["phase_cycles"].items())
        lines.append(f"  Phase cycles: {phase_text}")
        lines.append("")

        header = (f"  {'Macro':<19}{'Reads':>7}{'Writes':>7}{'Access':>8}{'Phase':>7}{'Phase':>8}"
                  f"{'Missed':>7}{'Reg.':>8}{'Missed':>7}   Accesses by phase")
        lines.append(header)
        lines.append(f"  {'':<19}{'':>7}{'':>7}{'duty':>8}{'cyc.':>7}{'duty':>8}"
                     f"{'phase':>7}{'duty':>8}{'reg.':>7}")
        for macro in run["macros"]:
            access = macro.reads + macro.writes
            by_phase = " ".join(f"{phase} {count}" for phase, count in macro.access_by_phase.items() if count)
            lines.append(
                f"  {macro.name:<19}{macro.reads:>7}{macro.writes:>7}{100.0 * access / cycles:>7.2f}%"
                f"{macro.enabled['phase']:>7}{100.0 * macro.enabled['phase'] / cycles:>7.2f}%"
                f"{macro.missed['phase']:>7}{100.0 * macro.enabled['register'] / cycles:>7.2f}%"
                f"{macro.missed['register']:>7}   {by_phase}")
            row = {
                "period_ns": run["period_ns"], "macro": macro.name, "cell": macro.cell,
                "cycles": cycles, "window_ns": window, "reads": macro.reads, "writes": macro.writes,
                "unknown_cycles": macro.unknown,
            }
            for kind in ENABLES:
                row[f"{kind}_cycles"] = macro.enabled[kind]
                row[f"{kind}_duty"] = round(macro.enabled[kind] / cycles, 6)
                row[f"{kind}_missed"] = macro.missed[kind]
                row[f"{kind}_power_mw"] = round(energy[macro.cell] * macro.enabled[kind] / window, 4)
                row[f"{kind}_saving_mw"] = round(saving_mw(macro, energy, cycles, window, kind), 4)
            rows.append(row)
        lines.append("")

        lines.append(f"  Macro clock-pin power and saving at {frequency:.2f} GHz (mW)")
        lines.append(f"  {'Macro':<19}{'None':>8}{'Phase':>8}{'Cycle':>8}{'Reg.':>8}")
        totals = {kind: 0.0 for kind in ENABLES}
        released = 0.0
        for macro in run["macros"]:
            power = energy[macro.cell] * cycles / window
            released += power
            savings = {kind: saving_mw(macro, energy, cycles, window, kind) for kind in ENABLES}
            for kind in ENABLES:
                totals[kind] += savings[kind]
            lines.append(f"  {macro.name:<19}{power:>8.3f}"
                         + "".join(f"{savings[kind]:>8.3f}" for kind in ENABLES[1:]))
        lines.append(f"  {'Total':<19}{released:>8.3f}"
                     + "".join(f"{totals[kind]:>8.3f}" for kind in ENABLES[1:]))
        lines.append("")

        for name, period, released_mw, limit_mw in targets:
            if abs(period - run["period_ns"]) > 1e-6:
                continue
            needed = released_mw - limit_mw
            verdicts = ", ".join(
                f"{kind} {totals[kind]:.2f} ({'meets' if totals[kind] >= needed else 'short'}, "
                f"margin {totals[kind] - needed:+.2f})" for kind in ENABLES[1:])
            lines.append(f"  Target {name}: {released_mw:.2f} to at most {limit_mw:.2f} mW, "
                         f"saving needed {needed:.2f} mW: {verdicts}")
        lines.append("")

    shift = sum(energy[cell] for _, cell, _ in MACROS) / shift_period_ns
    lines.append(f"Shift mode: nine macro clocks at {shift_period_ns:.1f} ns, gates open on scan_en: "
                 f"{shift:.3f} mW")

    os.makedirs(out, exist_ok=True)
    with open(os.path.join(out, "sram_duty.txt"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    with open(os.path.join(out, "sram_duty.csv"), "w", newline="") as handle:
        writer = csv.DictWriter(handle, fieldnames=list(rows[0].keys()))
        writer.writeheader()
        writer.writerows(rows)
    print("\n".join(lines))


# ---------------------------------------------------------------------------
# Main
# ---------------------------------------------------------------------------

def shift_period(path):
    with open_input(path) as handle:
        for line in handle:
            match = re.match(r"\s*create_clock\s+-name\s+clk\s+-period\s+([0-9.]+)", line)
            if match:
                return float(match.group(1)) / 1000.0
    fail(f"{path}: no create_clock of clk")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--run", action="append", required=True, metavar="PERIOD_NS=LOG",
                        help="probe log of the workload run at that clk period")
    parser.add_argument("--liberty-dir", required=True)
    parser.add_argument("--shift-sdc", required=True, help="shift constraints, periods in ps")
    parser.add_argument("--target", action="append", default=[], metavar="NAME:PERIOD_NS:RELEASED_MW:LIMIT_MW")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    energy = {}
    for cell in sorted({cell for _, cell, _ in MACROS}):
        energy[cell] = clock_energy_pj(args.liberty_dir, cell)
        if abs(energy[cell] - RELEASED_ENERGY_PJ) > ENERGY_TOLERANCE * RELEASED_ENERGY_PJ:
            fail(f"{cell}: clock-pin energy {energy[cell]:.3f} pJ, not the {RELEASED_ENERGY_PJ} pJ "
                 "of the released power split")

    targets = []
    for text in args.target:
        fields = text.split(":")
        try:
            targets.append((fields[0], float(fields[1]), float(fields[2]), float(fields[3])))
        except (IndexError, ValueError):
            fail(f"target {text}: expected NAME:PERIOD_NS:RELEASED_MW:LIMIT_MW")

    runs = []
    for text in args.run:
        period, _, path = text.partition("=")
        try:
            period = float(period)
        except ValueError:
            fail(f"run {text}: expected PERIOD_NS=LOG")
        runs.append(read_log(path, period))

    report(runs, energy, targets, shift_period(args.shift_sdc), args.out)
    print(f"sram_duty: PASS {len(runs)} runs, {len(MACROS)} macros, report in {args.out}")


if __name__ == "__main__":
    main()
