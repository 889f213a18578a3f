# ---------------------------------------------------------------------------
# worst_paths.py : worst sign-off paths and where their delay goes
# ---------------------------------------------------------------------------

import argparse
import collections
import re
import sys


def fail(message):
    print(f"worst_paths: FAIL {message}")
    sys.exit(1)


ROW = re.compile(r"^\s*(?:\d+\s+[\d.]+\s+)?(?:[\d.]+\s+)?(-?[\d.]+)\s+(-?[\d.]+)\s+([\^v])\s+(\S+)(?:\s+\((\S+)\))?\s*$")


def parse_path(lines, name):
    path = {"start": None, "end": None, "group": None, "slack": None, "rows": []}
    section = "launch"
    for line in lines:
        text = line.strip()
        if text.startswith("Startpoint:"):
            path["start"] = text.split()[1]
        elif text.startswith("Endpoint:"):
            path["end"] = text.split()[1]
        elif text.startswith("Path Group:"):
            path["group"] = text.split(":", 1)[1].strip()
        elif text.endswith("data arrival time") and section == "launch":
            section = "capture"
        elif "slack (" in text:
            path["slack"] = float(text.split()[0])
        elif text.endswith("library setup time") or text.endswith("library hold time"):
            path["library"] = float(text.split()[0])
        elif text.endswith("clock uncertainty"):
            path["uncertainty"] = float(text.split()[0])
        elif text.endswith("clock reconvergence pessimism"):
            path["crpr"] = float(text.split()[0])
        elif text.endswith("input external delay") or text.endswith("output external delay"):
            path.setdefault("external", []).append(float(text.split()[0]))
        elif text.endswith("max_delay") or text.endswith("min_delay"):
            path["bound"] = float(text.split()[0])
        else:
            match = ROW.match(line)
            if match:
                delay, time, _, pin, cell = match.groups()
                path["rows"].append((section, float(delay), float(time), pin, cell))
    for key in ("start", "end", "group", "slack"):
        if path[key] is None:
            fail(f"{name}: a path without its {key}")
    if not path["rows"]:
        fail(f"{name}: path to {path['end']} has no rows")
    return path


def read_paths(name):
    try:
        text = open(name).read()
    except OSError as error:
        fail(f"cannot read {name}: {error.strerror}")
    blocks = re.split(r"\n(?=Startpoint:)", text.strip())
    paths = [parse_path(block.splitlines(), name) for block in blocks if block.startswith("Startpoint:")]
    if not paths:
        fail(f"{name}: no paths")
    return paths


def summary(path):
    launch = [row for row in path["rows"] if row[0] == "launch"]
    capture = [row for row in path["rows"] if row[0] == "capture"]

    # The launch clock ends at the start register's clock pin. A port path
    # starts at the port, after its external delay.
    clock_end = next((index for index, row in enumerate(launch)
                      if row[3] == path["start"] or row[3].startswith(path["start"] + "/")), None)
    if clock_end is None:
        fail(f"path to {path['end']}: no row for its start {path['start']}")
    launch_clock = launch[clock_end][2] - (launch[clock_end][1] if launch[clock_end][3] == path["start"] else 0.0)
    data = launch[clock_end + 1:] if launch[clock_end][3] != path["start"] else launch[clock_end:]
    data_delay = launch[-1][2] - launch_clock
    cells = collections.Counter()
    for row in data:
        if row[4] and row[4] not in ("in", "out") and not row[3].startswith(path["end"] + "/"):
            cells[re.sub(r"_ASAP7_75t_\w+$", "", row[4])] += row[1]
    largest = ", ".join(f"{cell} {delay * 1000:.0f}" for cell, delay in cells.most_common(2))
    capture_clock = None
    for row in capture:
        if row[3].startswith(path["end"] + "/") or row[3] == path["end"]:
            capture_clock = row[2]
    return {
        "launch": launch_clock * 1000,
        "data": data_delay * 1000,
        "stages": sum(1 for row in data
                      if row[4] and row[4] not in ("in", "out") and not row[3].startswith(path["end"] + "/")),
        "largest": largest or "wire",
        "capture": None if capture_clock is None else capture_clock * 1000,
    }


def main():
    parser = argparse.ArgumentParser(description="worst paths of a sign-off timing report")
    parser.add_argument("report", nargs="+", help="setup.rpt or hold.rpt of a mode and corner")
    parser.add_argument("--count", type=int, default=5)
    parser.add_argument("--group", default="clk")
    arguments = parser.parse_args()

    for name in arguments.report:
        paths = [path for path in read_paths(name) if path["group"] == arguments.group]
        if len(paths) < arguments.count:
            fail(f"{name}: {len(paths)} paths of group {arguments.group}, {arguments.count} wanted")
        paths.sort(key=lambda path: path["slack"])
        print(name)
        print(f"{'slack ps':>9} {'launch':>7} {'data':>7} {'stages':>6} {'capture':>8}  start -> end; largest cell delays (ps)")
        for path in paths[:arguments.count]:
            figures = summary(path)
            capture = "-" if figures["capture"] is None else f"{figures['capture']:.1f}"
            print(f"{path['slack'] * 1000:9.1f} {figures['launch']:7.1f} {figures['data']:7.1f} {figures['stages']:6d} "
                  f"{capture:>8}  {path['start']} -> {path['end']}; {figures['largest']}")


if __name__ == "__main__":
    main()
