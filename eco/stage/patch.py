#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# patch.py : functional patch from two netlists onto spare cells
# ---------------------------------------------------------------------------

import argparse
import json
import math
import random
import re
import sys

sys.path.insert(0, __import__("os").path.dirname(__file__))
import netlist as nl

CLOCK_PINS = {"CLK", "clk", "GCLK"}


def fail(message):
    print("patch: " + message, file=sys.stderr)
    sys.exit(1)


# ---------------------------------------------------------------------------
# Sources, sinks and evaluation
# ---------------------------------------------------------------------------


class Design:
    """A gate netlist with its drivers, sources and compared sinks."""

    def __init__(self, netlist, cells):
        self.netlist = netlist
        self.cells = cells
        self.driver = {}
        self.sources = {}
        self.sinks = {}
        for port in netlist.inputs:
            self.sources[port] = "port:" + port
        for name, (master, pins) in netlist.instances.items():
            kind = self.kind(master)
            for pin, nets in pins.items():
                direction = self.direction(master, pin)
                for bit, net in enumerate(nets):
                    label = pin if len(nets) == 1 else "%s[%d]" % (pin, len(nets) - 1 - bit)
                    if direction == "output":
                        if net in self.driver:
                            fail("net %s has two drivers" % net)
                        self.driver[net] = (name, pin)
                        if kind != "logic":
                            self.sources[net] = self.key(kind, name, label)
                    elif kind != "logic" and pin not in CLOCK_PINS:
                        self.sinks[self.key(kind, name, label)] = net
        for port in netlist.outputs:
            self.sinks["port:" + port] = port

    def kind(self, master):
        cell = self.cells.get(master)
        if cell is None:
            fail("no Liberty cell %s" % master)
        if cell.clock_gate:
            return "gate"
        if cell.sequential:
            return "reg"
        if not cell.outputs or any(function is None for function in cell.outputs.values()):
            return "macro"
        return "logic"

    def direction(self, master, pin):
        cell = self.cells[master]
        if pin in cell.outputs:
            return "output"
        if pin in cell.buses:
            return cell.buses[pin]
        return "input"

    @staticmethod
    def key(kind, name, pin):
        if kind == "reg":
            name = nl.register_key(name)
        return "%s:%s:%s" % (kind, name, pin)

    def evaluate(self, nets, values, width):
        """Values of the nets, from the sources' values."""
        ones = (1 << width) - 1
        result = {}
        for net in nets:
            stack = [net]
            while stack:
                current = stack[-1]
                if current in result:
                    stack.pop()
                    continue
                if current in self.sources:
                    result[current] = values(self.sources[current])
                    stack.pop()
                    continue
                if current in ("1'b0", "1'b1"):
                    result[current] = 0 if current == "1'b0" else ones
                    stack.pop()
                    continue
                if current not in self.driver:
                    result[current] = values("undriven:" + current)
                    stack.pop()
                    continue
                name, pin = self.driver[current]
                master, pins = self.netlist.instances[name]
                cell = self.cells[master]
                inputs = {input_pin: pins[input_pin][0] for input_pin in cell.inputs if input_pin in pins}
                missing = [input_net for input_net in inputs.values() if input_net not in result]
                if missing:
                    stack.extend(missing)
                    continue
                expression = nl.python_function(cell.outputs[pin], cell.inputs)
                scope = {input_pin: result[input_net] for input_pin, input_net in inputs.items()}
                scope["ONES"] = ones
                result[current] = eval(expression, {"__builtins__": {}}, scope) & ones
                stack.pop()
        return result


def random_values(seed, width):
    cache = {}

    def value(key):
        if key not in cache:
            cache[key] = random.Random("%d:%s" % (seed, key)).getrandbits(width)
        return cache[key]
    return value


# ---------------------------------------------------------------------------
# Changed points
# ---------------------------------------------------------------------------


def command_changed(arguments):
    cells = nl.read_liberty(arguments.liberty)
    base = Design(nl.read_netlist(arguments.base), cells)
    patched = Design(nl.read_netlist(arguments.patched), cells)
    only_base = sorted(set(base.sinks) - set(patched.sinks))
    only_patched = sorted(set(patched.sinks) - set(base.sinks))
    sources_base = set(base.sources.values())
    sources_patched = set(patched.sources.values())
    changed = set()
    width = 512
    for seed in range(arguments.rounds):
        values = random_values(seed, width)
        keys = sorted(set(base.sinks) & set(patched.sinks))
        before = base.evaluate([base.sinks[key] for key in keys], values, width)
        after = patched.evaluate([patched.sinks[key] for key in keys], values, width)
        for key in keys:
            if before[base.sinks[key]] != after[patched.sinks[key]]:
                changed.add(key)
    report = {
        "patterns": width * arguments.rounds,
        "compared": len(set(base.sinks) & set(patched.sinks)),
        "changed": sorted(changed),
        "sinks_only_in_base": only_base,
        "sinks_only_in_patched": only_patched,
        "sources_only_in_base": sorted(sources_base - sources_patched),
        "sources_only_in_patched": sorted(sources_patched - sources_base),
    }
    with open(arguments.out, "w") as stream:
        json.dump(report, stream, indent=2)
    print("patch: %d points compared on %d patterns, %d changed" % (
        report["compared"], report["patterns"], len(changed)))
    for key in sorted(changed):
        print("patch: changed %s" % key)
    problems = only_base + only_patched + report["sources_only_in_base"] + report["sources_only_in_patched"]
    if problems:
        fail("registers, macros or ports differ between the netlists: %s" % ", ".join(problems[:10]))
    if not changed:
        fail("no point changed, so there is no patch")
    for key in changed:
        if not key.startswith("reg:") or not key.endswith(":D"):
            fail("%s changed; a patch on spare gates serves register D inputs only" % key)


# ---------------------------------------------------------------------------
# Cones of the changed registers
# ---------------------------------------------------------------------------


def command_cone(arguments):
    cells = nl.read_liberty(arguments.liberty)
    design = Design(nl.read_netlist(arguments.patched), cells)
    with open(arguments.changed) as stream:
        changed = json.load(stream)["changed"]
    gates = []
    seen = set()
    inputs = {}
    stack = [design.sinks[key] for key in changed]
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        if net in design.sources:
            inputs[net] = design.sources[net]
            continue
        if net in ("1'b0", "1'b1") or net not in design.driver:
            fail("cone net %s has no driver" % net)
        name, pin = design.driver[net]
        master, pins = design.netlist.instances[name]
        gates.append((name, pin, master, pins))
        stack.extend(pins[input_pin][0] for input_pin in cells[master].inputs if input_pin in pins)
    names = {}
    ports = {"inputs": {}, "outputs": {}}
    for index, (net, key) in enumerate(sorted(inputs.items(), key=lambda item: item[1])):
        names[net] = "in_%d" % index
        ports["inputs"][names[net]] = key
    outputs = []
    for index, key in enumerate(changed):
        outputs.append(("out_%d" % index, design.sinks[key]))
        ports["outputs"]["out_%d" % index] = key

    def wire(net):
        if net not in names:
            names[net] = "n_%d" % len(names)
        return names[net]

    lines = ["module eco_patch (%s);" % ", ".join(list(ports["inputs"]) + list(ports["outputs"]))]
    lines += ["  input %s;" % name for name in ports["inputs"]]
    lines += ["  output %s;" % name for name, _ in outputs]
    body = []
    for name, pin, master, pins in sorted(gates):
        cell = cells[master]
        function = nl.verilog_function(cell.outputs[pin])
        for input_pin in sorted(cell.inputs, key=len, reverse=True):
            if input_pin in pins:
                function = re.sub(r"\b%s\b" % input_pin, "@" + wire(pins[input_pin][0]) + "@", function)
        body.append("  assign %s = %s;" % (wire(pins[pin][0]), function.replace("@", "")))
    lines += ["  wire %s;" % name for name in sorted(set(names.values())) if name.startswith("n_")]
    lines += body
    lines += ["  assign %s = %s;" % (port, wire(net)) for port, net in outputs]
    lines.append("endmodule")
    with open(arguments.out, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    with open(arguments.ports, "w") as stream:
        json.dump(ports, stream, indent=2)
    print("patch: cone of %d points, %d gates, %d inputs" % (len(changed), len(gates), len(inputs)))


# ---------------------------------------------------------------------------
# Spare assignment and the database edit
# ---------------------------------------------------------------------------


def is_buffer(cell):
    if cell is None or cell.sequential or len(cell.inputs) != 1 or len(cell.outputs) != 1:
        return False
    function = list(cell.outputs.values())[0] or ""
    return function.strip("() ") == cell.inputs[0]


def spare_group(name):
    match = re.match(r"spare_(\d+)_", name)
    return int(match.group(1)) if match else None


def command_assign(arguments):
    cells = nl.read_liberty(arguments.liberty)
    layout = nl.read_def(arguments.def_file)
    dbu = float(layout.dbu)
    mapped = nl.read_netlist(arguments.mapped)
    with open(arguments.ports) as stream:
        ports = json.load(stream)

    def place(instance):
        master, x, y, _ = layout.components[instance]
        return (x / dbu, y / dbu)

    def find_register(key):
        found = [name for name, (master, _, _, _) in layout.components.items()
                 if nl.register_key(name) == key and master in cells and cells[master].sequential]
        if len(found) != 1:
            fail("register %s matches %d instances of the layout" % (key, len(found)))
        return found[0]

    # Cone inputs on the layout
    terminals = {}
    for port_name, key in ports["inputs"].items():
        kind, rest = key.split(":", 1)
        if kind == "port":
            if rest not in layout.pins:
                fail("no port %s in the layout" % rest)
            port_net = layout.pins[rest][0]
            loads = [(inst, pin) for inst, pin in layout.nets[port_net] if inst != "PIN"]
            if len(loads) != 1 or not is_buffer(cells.get(layout.components[loads[0][0]][0])):
                fail("port %s drives %s, not one port buffer" % (rest, loads))
            buffer = loads[0][0]
            output = list(cells[layout.components[buffer][0]].outputs)[0]
            net = layout.pin_net[(buffer, output)]
            terminals[port_name] = {"net": net, "at": place(buffer), "source": "%s/%s" % (buffer, output), "key": key}
        elif kind in ("reg", "macro"):
            name, pin = rest.rsplit(":", 1)
            instance = find_register(name) if kind == "reg" else name
            if (instance, pin) not in layout.pin_net:
                fail("pin %s/%s has no net in the layout" % (instance, pin))
            terminals[port_name] = {"net": layout.pin_net[(instance, pin)], "at": place(instance),
                                    "source": "%s/%s" % (instance, pin), "key": key}
        else:
            fail("cone input %s is a %s, which the layout cannot join by name" % (port_name, key))
    sinks = {}
    for port_name, key in ports["outputs"].items():
        _, name, pin = key.split(":")
        instance = find_register(name)
        sinks[port_name] = {"instance": instance, "pin": pin, "at": place(instance),
                            "old_net": layout.pin_net[(instance, pin)], "key": key}

    # Free spares by master
    free = {}
    for name, (master, x, y, _) in layout.components.items():
        group = spare_group(name)
        if group is None or master not in cells or cells[master].sequential or not cells[master].inputs:
            continue
        cell = cells[master]
        output = list(cell.outputs)[0]
        output_net = layout.pin_net.get((name, output))
        inputs_tied = all(layout.pin_net.get((name, pin), "").startswith("spare_") and "_tie" in layout.pin_net.get((name, pin), "")
                          for pin in cell.inputs)
        if output_net is None or len(layout.nets[output_net]) != 1 or not inputs_tied:
            continue
        free.setdefault(master, []).append({"name": name, "group": group, "at": (x / dbu, y / dbu), "output_net": output_net})

    # Gates of the mapped patch
    gates = {}
    net_driver = {}
    net_loads = {}
    for name, (master, pins) in mapped.instances.items():
        if master not in free and master in cells:
            fail("patch gate %s is a %s, which no free spare provides" % (name, master))
        cell = cells[master]
        output = list(cell.outputs)[0]
        gates[name] = {"master": master, "inputs": {pin: pins[pin][0] for pin in cell.inputs},
                       "output_pin": output, "output": pins[output][0]}
        net_driver[pins[output][0]] = name
        for pin in cell.inputs:
            net_loads.setdefault(pins[pin][0], []).append((name, pin))
    # A hold buffer on a port cannot drive several spares 40 um or more
    # away within the slew limit, so such a port net gets a spare buffer as
    # its one new load, which then drives the cone's gates.
    repeater = next((master for master in free if is_buffer(cells[master])), None)
    for net, terminal in sorted(terminals.items()):
        driver = layout.components[terminal["source"].split("/")[0]][0]
        loads = net_loads.get(net, [])
        if not terminal["key"].startswith("port:") or not driver.startswith("HB") or len(loads) < 2:
            continue
        if repeater is None:
            fail("port net %s needs a repeater, and no spare buffer is free" % terminal["net"])
        name = "repeat_" + net
        output = list(cells[repeater].outputs)[0]
        branch = net + "_repeated"
        for load, pin in loads:
            gates[load]["inputs"][pin] = branch
        net_loads[branch] = loads
        net_loads[net] = [(name, cells[repeater].inputs[0])]
        gates[name] = {"master": repeater, "inputs": {cells[repeater].inputs[0]: net}, "output_pin": output, "output": branch}
        net_driver[branch] = name
    for port_name in sinks:
        if port_name not in net_driver:
            fail("patch output %s is not driven by a gate" % port_name)

    # Places: each gate at the mean of what it joins, terminals fixed
    def neighbours(gate):
        points = []
        for net in list(gates[gate]["inputs"].values()) + [gates[gate]["output"]]:
            if net in terminals:
                points.append(("fixed", terminals[net]["at"]))
            if net in sinks:
                points.append(("fixed", sinks[net]["at"]))
            if net in net_driver and net_driver[net] != gate:
                points.append(("gate", net_driver[net]))
            for load, _ in net_loads.get(net, []):
                if load != gate:
                    points.append(("gate", load))
        return points

    all_points = [terminal["at"] for terminal in terminals.values()] + [sink["at"] for sink in sinks.values()]
    centre = (sum(point[0] for point in all_points) / len(all_points), sum(point[1] for point in all_points) / len(all_points))
    position = {gate: centre for gate in gates}
    assigned = {}

    def relax():
        for _ in range(60):
            for gate in gates:
                if gate in assigned:
                    continue
                points = [value if kind == "fixed" else position[value] for kind, value in neighbours(gate)]
                if points:
                    position[gate] = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))

    relax()
    order = sorted(gates, key=lambda gate: -sum(1 for kind, _ in neighbours(gate) if kind == "fixed"))
    table = []
    while order:
        gate = order.pop(0)
        want = position[gate]
        pool = free[gates[gate]["master"]]
        if not pool:
            fail("no free %s left for gate %s" % (gates[gate]["master"], gate))
        pool.sort(key=lambda spare: abs(spare["at"][0] - want[0]) + abs(spare["at"][1] - want[1]))
        spare = pool.pop(0)
        assigned[gate] = spare
        position[gate] = spare["at"]
        distance = abs(spare["at"][0] - want[0]) + abs(spare["at"][1] - want[1])
        table.append((gate, gates[gate]["master"], spare["name"], spare["group"], spare["at"], distance))
        relax()
        order.sort(key=lambda other: -sum(1 for kind, _ in neighbours(other) if kind == "fixed" or _ in assigned))

    # Local search on the wire: each gate moves to a free spare of its type,
    # or swaps with a gate of its type, while the weighted length of its nets
    # falls. Nets from hold buffers on ports and from register outputs weigh
    # four times, other port nets twice, since these drivers are weak and
    # the nearest spares lie 13 um or more from the south edge.
    fixed_pins = {}
    for net, terminal in terminals.items():
        points = []
        for instance, _ in layout.nets[terminal["net"]]:
            if instance == "PIN":
                continue
            points.append(place(instance))
        fixed_pins[net] = points
    for net, sink in sinks.items():
        fixed_pins[net] = [sink["at"]]
    weight = {}
    for net in fixed_pins:
        source = terminals.get(net, {}).get("source", "")
        master = layout.components.get(source.split("/")[0], ("",))[0] if source else ""
        if master.startswith("HB") or master.startswith("SDF") or master.startswith("DFF"):
            weight[net] = 4.0
        elif net in terminals:
            weight[net] = 2.0
        else:
            weight[net] = 1.0

    # A net's cost is the length of a spanning tree grown from the pins that
    # it has on the layout, so a branch counts from the nearest of them.
    def net_cost(net):
        tree = list(fixed_pins.get(net, []))
        points = []
        if net in net_driver:
            points.append(assigned[net_driver[net]]["at"])
        points += [assigned[load]["at"] for load, _ in net_loads.get(net, [])]
        if not tree:
            tree, points = points[:1], points[1:]
        length = 0.0
        while points:
            best = min(((abs(p[0] - q[0]) + abs(p[1] - q[1]), index) for index, p in enumerate(points) for q in tree))
            length += best[0]
            tree.append(points.pop(best[1]))
        return weight.get(net, 1.0) * length

    def gate_nets(gate):
        return set(gates[gate]["inputs"].values()) | {gates[gate]["output"]}

    total_before = sum(net_cost(net) for net in set(net_driver) | set(net_loads))
    for _ in range(100):
        improved = False
        for gate in sorted(gates):
            master = gates[gate]["master"]
            candidates = [("free", spare) for spare in free[master]]
            candidates += [("swap", other) for other in gates if other != gate and gates[other]["master"] == master]
            best = None
            for kind, candidate in candidates:
                nets = gate_nets(gate) | (gate_nets(candidate) if kind == "swap" else set())
                before = sum(net_cost(net) for net in nets)
                if kind == "free":
                    old = assigned[gate]
                    assigned[gate] = candidate
                    after = sum(net_cost(net) for net in nets)
                    assigned[gate] = old
                else:
                    assigned[gate], assigned[candidate] = assigned[candidate], assigned[gate]
                    after = sum(net_cost(net) for net in nets)
                    assigned[gate], assigned[candidate] = assigned[candidate], assigned[gate]
                if after < before - 1e-6 and (best is None or after - before < best[0]):
                    best = (after - before, kind, candidate)
            if best is not None:
                _, kind, candidate = best
                if kind == "free":
                    free[master].remove(candidate)
                    free[master].append(assigned[gate])
                    assigned[gate] = candidate
                else:
                    assigned[gate], assigned[candidate] = assigned[candidate], assigned[gate]
                improved = True
        if not improved:
            break
    total_after = sum(net_cost(net) for net in set(net_driver) | set(net_loads))
    table = [(gate, gates[gate]["master"], assigned[gate]["name"], assigned[gate]["group"], assigned[gate]["at"],
              sum(net_cost(net) for net in gate_nets(gate))) for gate in gates]

    # Nets of the layout for each patch net
    layout_net = {}
    for net, terminal in terminals.items():
        layout_net[net] = ("existing", terminal["net"])
    for gate, spare in assigned.items():
        layout_net[gates[gate]["output"]] = ("existing", spare["output_net"])

    touched = set()
    edits = []
    for gate, spare in sorted(assigned.items(), key=lambda item: item[1]["name"]):
        for pin, net in sorted(gates[gate]["inputs"].items()):
            if net not in layout_net:
                fail("patch net %s has no driver on the layout" % net)
            tie = layout.pin_net[(spare["name"], pin)]
            touched.update([tie, layout_net[net][1]])
            edits.append(("pin", spare["name"], pin, tie, layout_net[net][1]))
        touched.add(spare["output_net"])
    for port_name, sink in sorted(sinks.items()):
        net = layout_net[port_name][1]
        touched.update([sink["old_net"], net])
        edits.append(("pin", sink["instance"], sink["pin"], sink["old_net"], net))

    with open(arguments.edit, "w") as stream:
        stream.write(EDIT_HEADER)
        for gate, spare in sorted(assigned.items(), key=lambda item: item[1]["name"]):
            stream.write("release_spare %s\n" % tcl_word(spare["name"]))
        for _, instance, pin, old, new in edits:
            stream.write("move_pin %s %s %s %s\n" % (tcl_word(instance), pin, tcl_word(old), tcl_word(new)))
        stream.write("hold_ties\n")
        for net in sorted(touched):
            stream.write("clear_wires %s\n" % tcl_word(net))
    with open(arguments.touched, "w") as stream:
        stream.write("".join(net + "\n" for net in sorted(touched)))

    groups = sorted(set(spare["group"] for spare in assigned.values()))
    with open(arguments.table, "w") as stream:
        stream.write("%-10s %-22s %-26s %6s %18s %10s\n" % ("gate", "cell", "spare", "group", "spare at (um)", "nets (um)"))
        for gate, master, name, group, at, distance in sorted(table, key=lambda row: row[2]):
            stream.write("%-10s %-22s %-26s %6d %18s %10.1f\n" % (
                gate, master, name, group, "(%.2f, %.2f)" % at, distance))
        stream.write("\n%-10s %-40s %-12s %s\n" % ("input", "cone source", "branch (um)", "layout net (driver)"))
        for port_name, terminal in sorted(terminals.items(), key=lambda item: int(item[0].split("_")[1])):
            stream.write("%-10s %-40s %12.1f %s (%s)\n" % (port_name, terminal["key"], net_cost(port_name) / weight[port_name],
                                                      terminal["net"], terminal["source"]))
        stream.write("\n%-10s %-40s %s\n" % ("output", "register pin", "old net"))
        for port_name, sink in sorted(sinks.items()):
            stream.write("%-10s %-40s %s\n" % (port_name, "%s/%s" % (sink["instance"], sink["pin"]), sink["old_net"]))
        stream.write("\ngates %d, spares used %d in %d groups (%s), nets touched %d\n" % (
            len(gates), len(assigned), len(groups), " ".join(map(str, groups)), len(touched)))
        stream.write("weighted spanning length of the patch nets: %.1f um after the greedy assignment, %.1f um after the local search\n" % (
            total_before, total_after))
    print("patch: %d gates on spares of %d groups, %d nets touched" % (len(gates), len(groups), len(touched)))


def tcl_word(name):
    return "{%s}" % name


EDIT_HEADER = """\
# Generated by eco/stage/patch.py: spare pins moved onto the patch's nets

set block [ord::get_db_block]

proc find_inst {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} {
        set inst [$::block findInst [string map {[ \\\\[ ] \\\\]} $name]]
    }
    if {$inst eq "NULL"} {
        utl::error ECO 1 "no instance $name"
    }
    return $inst
}

proc find_net {name} {
    set net [$::block findNet $name]
    if {$net eq "NULL"} {
        set net [$::block findNet [string map {[ \\\\[ ] \\\\]} $name]]
    }
    if {$net eq "NULL"} {
        utl::error ECO 2 "no net $name"
    }
    return $net
}

set ::tie_nets {}

proc release_spare {name} {
    set inst [find_inst $name]
    $inst setDoNotTouch 0
}

proc move_pin {name pin old new} {
    set iterm [[find_inst $name] findITerm $pin]
    set from [find_net $old]
    if {[$iterm getNet] ne $from} {
        utl::error ECO 3 "$name/$pin is not on $old"
    }
    if {[string match spare_*_tie* $old]} {
        $from setDoNotTouch 0
        lappend ::tie_nets $from
    }
    $iterm disconnect
    $iterm connect [find_net $new]
}

proc hold_ties {} {
    foreach net [lsort -unique $::tie_nets] {
        $net setDoNotTouch 1
    }
}

proc clear_wires {name} {
    set net [find_net $name]
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}

"""


def main():
    parser = argparse.ArgumentParser(description="functional patch onto spare cells")
    commands = parser.add_subparsers(dest="command", required=True)
    changed = commands.add_parser("changed")
    changed.add_argument("--base", required=True)
    changed.add_argument("--patched", required=True)
    changed.add_argument("--liberty", nargs="+", required=True)
    changed.add_argument("--rounds", type=int, default=4)
    changed.add_argument("--out", required=True)
    cone = commands.add_parser("cone")
    cone.add_argument("--patched", required=True)
    cone.add_argument("--changed", required=True)
    cone.add_argument("--liberty", nargs="+", required=True)
    cone.add_argument("--out", required=True)
    cone.add_argument("--ports", required=True)
    assign = commands.add_parser("assign")
    assign.add_argument("--mapped", required=True)
    assign.add_argument("--ports", required=True)
    assign.add_argument("--def", dest="def_file", required=True)
    assign.add_argument("--liberty", nargs="+", required=True)
    assign.add_argument("--edit", required=True)
    assign.add_argument("--touched", required=True)
    assign.add_argument("--table", required=True)
    arguments = parser.parse_args()
    {"changed": command_changed, "cone": command_cone, "assign": command_assign}[arguments.command](arguments)


if __name__ == "__main__":
    main()
