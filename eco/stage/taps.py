#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# taps.py : taps of the branches that markers name
# ---------------------------------------------------------------------------

import re
import sys


def main():
    if len(sys.argv) != 4 or sys.argv[1] not in ("--markers", "--nets"):
        print("taps: usage: taps.py --markers REPORT BRANCHES, or --nets NETS BRANCHES", file=sys.stderr)
        return 2
    mode, markers, branches = sys.argv[1:]
    named = set()
    nets = set()
    with open(markers) as stream:
        for line in stream:
            if mode == "--nets":
                nets.add(line.strip())
            elif line.strip().startswith("srcs:"):
                named.update(re.findall(r"net:eco_branch_(\d+)", line))
    taps = []
    net = None
    with open(branches) as stream:
        for line in stream:
            fields = line.split()
            if fields[:1] == ["net"]:
                net = fields[1]
            match = re.match(r"\s+branch eco_branch_(\d+) \S+ tap (.*) at \S+ um$", line)
            if match and (match.group(1) in named or net in nets):
                taps.append("%s %s" % (net, match.group(2)))
    for tap in sorted(set(taps)):
        print(tap)
    return 0 if taps else 1


if __name__ == "__main__":
    sys.exit(main())
