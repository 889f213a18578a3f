# ---------------------------------------------------------------------------
# check_spef.py : every connected net of the netlist in the SPEF
# ---------------------------------------------------------------------------

import argparse
import re
import sys


def fail(message):
    print(f"check_spef: FAIL {message}")
    sys.exit(1)


def read_text(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")


# Escaped names lose their backslash, so that both files spell a net alike.
def plain(name):
    return name.replace("\\", "")


# ---------------------------------------------------------------------------
# Netlist
# ---------------------------------------------------------------------------

IDENTIFIER = r"(?:\\\S+\s|[A-Za-z_][\w$]*)"
CONNECTION = re.compile(rf"\.\s*{IDENTIFIER}\s*\(\s*(\{{[^}}]*\}}|[^(){{}}]*?)\s*\)")


def count_connections(path, top):
    text = re.sub(r"//[^\n]*", "", read_text(path))
    module = re.search(rf"\bmodule\s+{re.escape(top)}\s*\((.*?)\bendmodule\b", text, re.S)
    if not module:
        fail(f"{path}: no module {top}")
    connections = {}
    statements = module.group(1).split(";")[1:]
    for statement in statements:
        statement = " ".join(statement.split())
        if not statement:
            continue
        words = statement.split(None, 1)
        if words[0] in ("input", "output", "inout"):
            match = re.fullmatch(r"(?:input|output|inout) (?:\[(\d+):(\d+)\] )?(\S+)", statement)
            if not match:
                fail(f"{path}: unparsed port: {statement[:80]}")
            if match.group(1) is None:
                names = [match.group(3)]
            else:
                high, low = int(match.group(1)), int(match.group(2))
                names = [f"{match.group(3)}[{bit}]" for bit in range(min(high, low), max(high, low) + 1)]
            for name in names:
                connections[plain(name)] = connections.get(plain(name), 0) + 1
        elif words[0] == "wire":
            continue
        else:
            body = statement[statement.index("(") + 1:] if "(" in statement else ""
            found = CONNECTION.findall(body)
            if not found and not re.fullmatch(rf"{IDENTIFIER} ?{IDENTIFIER} ?\( ?\)", statement + " "):
                fail(f"{path}: unparsed statement: {statement[:80]}")
            for expression in found:
                for net in expression.strip("{}").split(","):
                    net = net.strip()
                    if net and not re.fullmatch(r"\d*'[bhdo][0-9a-fA-FxXzZ]+", net):
                        connections[plain(net)] = connections.get(plain(net), 0) + 1
    if not connections:
        fail(f"{path}: no nets")
    return connections


# ---------------------------------------------------------------------------
# SPEF
# ---------------------------------------------------------------------------

def read_nets(path):
    names = {}
    nets = set()
    in_map = False
    try:
        handle = open(path)
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    with handle:
        for line in handle:
            if line.startswith("*NAME_MAP"):
                in_map = True
                continue
            if in_map:
                words = line.split()
                if len(words) == 2 and words[0].startswith("*"):
                    names[words[0]] = words[1]
                    continue
                if words:
                    in_map = False
            if line.startswith("*D_NET"):
                words = line.split()
                if len(words) != 3:
                    fail(f"{path}: unparsed line: {line.rstrip()}")
                nets.add(plain(names.get(words[1], words[1])))
    if not nets:
        fail(f"{path}: no D_NET")
    return nets


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--spef", nargs="+", required=True)
    args = parser.parse_args()

    connections = count_connections(args.netlist, args.top)
    connected = {net for net, count in connections.items() if count >= 2}
    status = 0
    for spef in args.spef:
        missing = sorted(connected - read_nets(spef))
        for net in missing[:10]:
            print(f"check_spef: {spef}: no D_NET for {net} ({connections[net]} connections)")
        if missing:
            print(f"check_spef: FAIL {spef}: {len(missing)} of {len(connected)} connected nets have no D_NET")
            status = 1
        else:
            print(f"check_spef: PASS {spef}: every one of {len(connected)} connected nets has a D_NET")
    sys.exit(status)


main()
