#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# splice_def.py : splice patch wiring into a DEF and compare
# ---------------------------------------------------------------------------

import argparse
import os
import re
import sys

SECTIONS = {
    "VIAS", "NONDEFAULTRULES", "COMPONENTS", "PINS", "PINPROPERTIES", "BLOCKAGES", "SPECIALNETS", "NETS",
    "REGIONS", "GROUPS", "FILLS", "SCANCHAINS", "STYLES", "SLOTS", "COMPONENTMASKSHIFT", "PROPERTYDEFINITIONS",
    "BEGINEXT",
}
WIRING = {"ROUTED", "FIXED", "COVER", "NOSHIELD"}
ROUTE_WORDS = {"(", ")", "*", "NEW", "RECT", "VIRTUAL", "MASK", "TAPER", "TAPERRULE", "STYLE", "DO", "BY", "STEP",
               "N", "S", "E", "W", "FN", "FS", "FE", "FW"}
NUMBER = re.compile(r"^-?\d+(\.\d+)?$")


class DefError(Exception):
    pass


def fail(message):
    print("splice_def: FAIL " + message, file=sys.stderr)
    sys.exit(1)


# ---------------------------------------------------------------------------
# Statements
# ---------------------------------------------------------------------------


class Statement:
    """One DEF statement with the section it stands in and its item name."""

    def __init__(self, text, line, section, kind, name):
        self.text = text
        self.line = line
        self.section = section
        self.kind = kind
        self.name = name

    def key(self):
        return (self.section, self.kind, self.name)


def read_def(path):
    """Statements of a DEF in file order. Any line that fits no statement
    raises DefError, so that a file of another form cannot compare equal."""
    if not os.path.isfile(path):
        raise DefError(path + " does not exist")
    statements = []
    section = None
    ended = False
    pending = []
    quotes = 0
    start = 0
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            stripped = line.strip()
            if not pending:
                start = number
                if ended and stripped:
                    raise DefError("%s:%d: text after END DESIGN" % (path, number))
                if not stripped:
                    statements.append(Statement(line, number, section, "blank", None))
                    continue
                if stripped.startswith("#"):
                    statements.append(Statement(line, number, section, "comment", None))
                    continue
                words = stripped.split()
                if words[0] == "END":
                    if len(words) != 2:
                        raise DefError("%s:%d: not understood: %s" % (path, number, stripped))
                    if words[1] == "DESIGN":
                        if section is not None:
                            raise DefError("%s:%d: END DESIGN inside %s" % (path, number, section))
                        ended = True
                    elif words[1] != section:
                        raise DefError("%s:%d: %s closes section %s" % (path, number, stripped, section))
                    else:
                        section = None
                    statements.append(Statement(line, number, None, "end", words[1]))
                    continue
            pending.append(line)
            quotes += line.count('"')
            if quotes % 2 or not stripped.endswith(";"):
                continue
            joined = "".join(pending)
            statements.append(classify(joined, start, section, path))
            words = joined.split()
            if section is None and words[0] in SECTIONS:
                section = words[0]
            pending = []
            quotes = 0
    if pending:
        raise DefError("%s:%d: statement not closed at the end of the file" % (path, start))
    if not ended:
        raise DefError(path + " has no END DESIGN")
    return statements


def classify(text, line, section, path):
    words = text.split()
    if section is None:
        if not re.match(r"^[A-Z][A-Z_]*$", words[0]):
            raise DefError("%s:%d: not understood: %s" % (path, line, words[0]))
        return Statement(text, line, None, "header", words[0])
    if section == "PROPERTYDEFINITIONS":
        return Statement(text, line, section, "item", " ".join(words[:2]))
    if words[0] != "-" or len(words) < 3:
        raise DefError("%s:%d: item of %s not understood: %s" % (path, line, section, text.strip()[:80]))
    return Statement(text, line, section, "item", words[1])


def split_wiring(text):
    """Tokens of a NETS item without its wiring, and the wiring parts."""
    tokens = text.replace(";", " ; ").split()
    kept = []
    wiring = []
    index = 0
    while index < len(tokens):
        if tokens[index] == "+" and index + 1 < len(tokens) and tokens[index + 1] in WIRING:
            end = index + 2
            while end < len(tokens) and tokens[end] not in ("+", ";"):
                end += 1
            wiring.append(tokens[index + 1:end])
            index = end
            continue
        kept.append(tokens[index])
        index += 1
    return kept, wiring


def wiring_use(wiring):
    """Layers and vias named by regular wiring."""
    layers = set()
    vias = set()
    for part in wiring:
        tokens = part[1:]
        if not tokens:
            raise DefError("wiring without a layer")
        layers.add(tokens[0])
        index = 1
        while index < len(tokens):
            token = tokens[index]
            if token == "NEW":
                if index + 1 >= len(tokens):
                    raise DefError("NEW without a layer")
                layers.add(tokens[index + 1])
                index += 2
                continue
            if token in ("TAPERRULE", "STYLE", "MASK"):
                index += 2
                continue
            if token not in ROUTE_WORDS and not NUMBER.match(token):
                vias.add(token)
            index += 1
    return layers, vias


def held_part(wiring, allowed, library, vias):
    """Elements of regular wiring that touch a layer outside the allowed
    ones, each as its layers and text."""
    elements = set()
    for part in wiring:
        text = " ".join(part[1:])
        for element in re.split(r"\bNEW\b", text):
            tokens = element.split()
            if not tokens:
                continue
            layers = {tokens[0]}
            for token in tokens[1:]:
                if token in library:
                    layers |= library[token]
                elif token in vias:
                    layers |= vias[token][0]
            if layers - allowed:
                elements.add((frozenset(layers), " ".join(tokens)))
    return elements


def wiring_elements(text):
    """Text of a NETS item before its wiring, and the wiring's elements as
    token lists. The wiring must be one ROUTED part at the end of the item."""
    match = re.search(r"\+\s+(ROUTED|FIXED|COVER|NOSHIELD)\b", text)
    if not match:
        return text, []
    body = text[match.end():].replace(";", " ; ").split()
    if match.group(1) != "ROUTED" or body[-1:] != [";"] or "+" in body or body.count(";") != 1:
        raise DefError("the wiring of net %s is not one ROUTED part at the end of its item" % text.split()[1])
    elements = []
    for token in body[:-1]:
        if token == "NEW":
            elements.append([])
            continue
        if not elements:
            elements.append([])
        elements[-1].append(token)
    if any(not element for element in elements):
        raise DefError("net %s has an empty wiring element" % text.split()[1])
    return text[:match.start()], elements


def element_shape(tokens):
    """One segment, via or patch as the routing session names it, or None
    for an element of another form."""
    rest = tokens[1:]
    if len(rest) < 4 or rest[0] != "(" or rest[3] != ")" or not NUMBER.match(rest[1]) or not NUMBER.match(rest[2]):
        return None
    x, y = int(rest[1]), int(rest[2])
    tail = rest[4:]
    if len(tail) == 1 and tail[0] not in ROUTE_WORDS:
        return "via %s %d %d" % (tail[0], x, y)
    if len(tail) == 7 and tail[:2] == ["RECT", "("] and tail[6] == ")" and all(NUMBER.match(value) for value in tail[2:6]):
        left, bottom, right, top = (int(value) for value in tail[2:6])
        return "rect %s %d %d %d %d" % (tokens[0], x + left, y + bottom, x + right, y + top)
    if len(tail) == 4 and tail[0] == "(" and tail[3] == ")":
        end_x = x if tail[1] == "*" else int(tail[1])
        end_y = y if tail[2] == "*" else int(tail[2])
        (x0, y0), (x1, y1) = sorted([(x, y), (end_x, end_y)])
        return "wire %s %d %d %d %d" % (tokens[0], x0, y0, x1, y1)
    return None


def element_layers(tokens, library, vias):
    layers = {tokens[0]}
    for token in tokens[1:]:
        if token in library:
            layers |= library[token]
        elif token in vias:
            layers |= vias[token][0]
    return layers


def write_item(head, elements):
    if not elements:
        return head.rstrip() + " ;\n"
    lines = [head.rstrip() + "\n      + ROUTED " + " ".join(elements[0])]
    lines.extend("      NEW " + " ".join(element) for element in elements[1:])
    return "\n".join(lines) + " ;\n"


def lef_widths(paths, units):
    """Default width of each routing layer in database units."""
    widths = {}
    for path in paths:
        layer = None
        with open(path) as handle:
            for line in handle:
                words = line.split("#")[0].split()
                if len(words) == 2 and words[0] == "LAYER" and layer is None:
                    layer = words[1]
                elif layer is not None and words[:2] == ["END", layer]:
                    layer = None
                elif layer is not None and len(words) == 3 and words[0] == "WIDTH" and words[2] == ";":
                    widths.setdefault(layer, int(round(float(words[1]) * units)))
    return widths


def def_units(statements, path):
    for statement in statements:
        words = statement.text.split()
        if statement.kind == "header" and words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
            return int(words[3])
    raise DefError(path + " has no UNITS DISTANCE MICRONS")


def shape_box(shape, widths):
    """Layer and box of a wire or patch shape name, or None for a via."""
    words = shape.split()
    if words[0] == "via":
        return None
    layer = words[1]
    x0, y0, x1, y1 = (int(value) for value in words[2:6])
    if words[0] == "rect":
        return layer, (x0, y0, x1, y1)
    if layer not in widths:
        raise DefError("layer %s has no width in the LEF files" % layer)
    half = widths[layer] // 2
    return layer, (x0 - half, y0 - half, x1 + half, y1 + half)


def covered(box, boxes):
    """Whether the union of boxes covers box."""
    xs = sorted({box[0], box[2]} | {value for other in boxes for value in (other[0], other[2]) if box[0] < value < box[2]})
    ys = sorted({box[1], box[3]} | {value for other in boxes for value in (other[1], other[3]) if box[1] < value < box[3]})
    for x0, x1 in zip(xs, xs[1:]):
        for y0, y1 in zip(ys, ys[1:]):
            if not any(other[0] <= x0 and x1 <= other[2] and other[1] <= y0 and y1 <= other[3] for other in boxes):
                return False
    return True


def join_branch(name, tap, elements, branch_elements, widths, library, vias):
    """Wiring of a net with a branch on its tap segment. The router reaches
    the tap as a block pin, and may lay metal over it and end off its centre
    line, which check_wiring takes for an overlap or a joint by metal alone.
    Branch shapes that the tap and its patches already cover are dropped, a
    branch end beyond the tap is bridged to it inside that metal, and the
    tap is split where the branch meets it."""
    words = tap.split()
    layer = words[1]
    tap_x0, tap_y0, tap_x1, tap_y1 = (int(value) for value in words[2:6])
    horizontal = tap_y0 == tap_y1
    shapes = [element_shape(element) for element in elements]
    if shapes.count(tap) != 1:
        raise DefError("net %s: tap '%s' stands %d times in its wiring" % (name, tap, shapes.count(tap)))
    tap_box = shape_box(tap, widths)[1]
    metal = [tap_box]
    for shape in shapes:
        if shape and shape.startswith("rect ") and shape.split()[1] == layer:
            box = shape_box(shape, widths)[1]
            if box[0] <= tap_box[2] and tap_box[0] <= box[2] and box[1] <= tap_box[3] and tap_box[1] <= box[3]:
                metal.append(box)

    # A branch wire along the tap keeps only its parts beyond the tap.
    low, high, centre = (tap_x0, tap_x1, tap_y0) if horizontal else (tap_y0, tap_y1, tap_x0)
    kept = []
    points = set()
    pieces = []
    for element in branch_elements:
        shape = element_shape(element)
        if shape is None:
            raise DefError("net %s: branch element '%s' is not understood" % (name, " ".join(element)))
        found = shape_box(shape, widths)
        if found and found[0] == layer and covered(found[1], metal):
            continue
        words = shape.split()
        if words[0] == "wire" and words[1] == layer:
            ends = [(int(words[2]), int(words[3])), (int(words[4]), int(words[5]))]
            along = sorted(x if horizontal else y for x, y in ends)
            if all((y if horizontal else x) == centre for x, y in ends) and along[0] <= high and low <= along[1]:
                if along[0] < low:
                    pieces.append((along[0], low))
                if along[1] > high:
                    pieces.append((high, along[1]))
                points.update(ends)
                continue
            points.update(ends)
        elif words[0] == "via" and layer in element_layers(element, library, vias):
            points.add((int(words[2]), int(words[3])))
        kept.append(element)

    cuts = {low, high}
    for x, y in sorted(points):
        if not any(box[0] <= x <= box[2] and box[1] <= y <= box[3] for box in metal):
            continue
        along, across = (x, y) if horizontal else (y, x)
        if across != centre:
            raise DefError("net %s: a branch meets tap '%s' off its centre line at (%d %d)" % (name, tap, x, y))
        if low <= along <= high:
            cuts.add(along)
            continue
        if any(first <= along <= second for first, second in pieces):
            continue
        end = low if along < low else high
        first, second = sorted([along, end])
        bridge = (layer, first, centre, second, centre) if horizontal else (layer, centre, first, centre, second)
        if not covered(shape_box("wire %s %d %d %d %d" % bridge, widths)[1], metal):
            raise DefError("net %s: a branch ends at (%d %d), beyond tap '%s'" % (name, x, y, tap))
        pieces.append((first, second))
    cuts = sorted(cuts)
    pieces = list(zip(cuts, cuts[1:])) + pieces

    segments = []
    for first, second in pieces:
        if horizontal:
            segments.append([layer, "(", str(first), str(centre), ")", "(", str(second), "*", ")"])
        else:
            segments.append([layer, "(", str(centre), str(first), ")", "(", "*", str(second), ")"])
    index = shapes.index(tap)
    return elements[:index] + segments + elements[index + 1:] + kept


def read_branches(path):
    """Nets that keep their released wiring, each with the shapes to prune
    and its branch nets with their pins."""
    if not os.path.isfile(path):
        raise DefError(path + " does not exist")
    plan = {}
    net = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue
            if words[0] == "net" and len(words) >= 2:
                net = words[1]
                if net in plan:
                    raise DefError("%s:%d: net %s stands twice" % (path, number, net))
                plan[net] = {"prune": [], "branches": {}}
            elif net is not None and words[0] == "prune" and len(words) >= 5:
                plan[net]["prune"].append(" ".join(words[1:]))
            elif net is not None and words[0] == "branch" and "tap" in words and "at" in words:
                tap = " ".join(words[words.index("tap") + 1:words.index("at")])
                branch = plan[net]["branches"].setdefault(words[1], {"pins": set(), "tap": tap})
                if branch["tap"] != tap:
                    raise DefError("%s:%d: branch %s has two taps" % (path, number, words[1]))
                branch["pins"].add(words[2])
            else:
                raise DefError("%s:%d: not understood: %s" % (path, number, line.strip()))
    return plan


def via_layers(statements):
    """Layers of each via defined in a VIAS section."""
    result = {}
    for statement in statements:
        if statement.section != "VIAS" or statement.kind != "item":
            continue
        tokens = statement.text.replace(";", " ").split()
        layers = set()
        for index, token in enumerate(tokens):
            if token == "LAYERS":
                layers.update(tokens[index + 1:index + 4])
            elif token in ("RECT", "POLYGON") and index + 1 < len(tokens):
                layers.add(tokens[index + 1])
        result[statement.name] = (layers, " ".join(tokens[2:]))
    return result


def lef_vias(paths):
    """Layers of each fixed via in the LEF files."""
    result = {}
    for path in paths:
        if not os.path.isfile(path):
            raise DefError(path + " does not exist")
        name = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if name is None and words[0] == "VIA" and len(words) >= 2:
                    name = words[1]
                    result[name] = set()
                elif name is not None and words[0] == "LAYER" and len(words) >= 2:
                    result[name].add(words[1].rstrip(";"))
                elif name is not None and words[0] == "END" and len(words) >= 2 and words[1] == name:
                    name = None
    return result


def read_names(path):
    if not os.path.isfile(path):
        raise DefError(path + " does not exist")
    names = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if not text or text.startswith("#"):
                continue
            if len(text.split()) != 1:
                raise DefError("%s:%d: not one net name: %s" % (path, number, text))
            names.append(text)
    if not names:
        raise DefError(path + " lists no net")
    if len(set(names)) != len(names):
        raise DefError(path + " lists a net twice")
    return set(names)


def read_allowed(path):
    if not os.path.isfile(path):
        raise DefError(path + " does not exist")
    with open(path) as handle:
        layers = set(handle.read().split())
    if not layers:
        raise DefError(path + " names no layer")
    return layers


def net_items(statements, names, path):
    items = {}
    for statement in statements:
        if statement.section == "NETS" and statement.kind == "item" and statement.name in names:
            if statement.name in items:
                raise DefError("%s:%d: net %s stands twice" % (path, statement.line, statement.name))
            items[statement.name] = statement
    missing = sorted(names - set(items))
    if missing:
        raise DefError("%s lacks touched nets: %s" % (path, ", ".join(missing[:10])))
    return items


def check_counts(statements, path):
    """Each section's count must equal its items."""
    declared = {}
    counted = {}
    for statement in statements:
        if statement.kind == "header" and statement.name in SECTIONS:
            words = statement.text.split()
            if len(words) >= 3 and words[1].isdigit():
                declared[statement.name] = int(words[1])
        elif statement.kind == "item":
            counted[statement.section] = counted.get(statement.section, 0) + 1
    for section, count in declared.items():
        if counted.get(section, 0) != count:
            raise DefError("%s: %s declares %d items and holds %d" % (path, section, count, counted.get(section, 0)))


# ---------------------------------------------------------------------------
# Splice
# ---------------------------------------------------------------------------


def command_splice(arguments):
    touched = read_names(arguments.touched)
    patched = read_def(arguments.patched)
    session = read_def(arguments.session)
    check_counts(patched, arguments.patched)
    patched_nets = net_items(patched, touched, arguments.patched)
    plan = read_branches(arguments.branches)
    unknown = sorted(set(plan) - touched)
    if unknown:
        raise DefError("%s names nets that are not touched: %s" % (arguments.branches, ", ".join(unknown[:10])))
    branch_names = {branch for entry in plan.values() for branch in entry["branches"]}
    session_nets = net_items(session, (touched - set(plan)) | branch_names, arguments.session)
    patched_names = {statement.name for statement in patched if statement.section == "NETS" and statement.kind == "item"}
    unused = sorted({statement.name for statement in session if statement.section == "NETS" and statement.kind == "item"}
                    - patched_names - branch_names)
    if unused:
        raise DefError("%s has nets that neither %s nor %s holds: %s"
                       % (arguments.session, arguments.patched, arguments.branches, ", ".join(unused[:10])))

    # Vias of the new wiring must be the library's or the patched DEF's own,
    # with the same definition, since the VIAS section is kept as it is.
    library = lef_vias(arguments.lef)
    patched_vias = via_layers(patched)
    session_vias = via_layers(session)
    widths = lef_widths(arguments.lef, def_units(patched, arguments.patched))

    def check_vias(name, wiring):
        for via in sorted(wiring_use(wiring)[1]):
            if via in library:
                continue
            if via not in patched_vias:
                raise DefError("net %s uses via %s, which %s does not define" % (name, via, arguments.patched))
            if session_vias.get(via) != patched_vias[via]:
                raise DefError("via %s differs between %s and %s" % (via, arguments.session, arguments.patched))

    items = {}
    for name in sorted(touched - set(plan)):
        kept, wiring = split_wiring(patched_nets[name].text)
        if wiring:
            raise DefError("touched net %s has wiring in %s, but no entry in %s" % (name, arguments.patched, arguments.branches))
        routed, wiring = split_wiring(session_nets[name].text)
        if routed != kept:
            raise DefError("net %s has other connections or properties in %s than in %s"
                           % (name, arguments.session, arguments.patched))
        check_vias(name, wiring)
        items[name] = session_nets[name].text

    # Nets that keep their released wiring lose the pruned shapes, each of
    # which must be one element of that wiring, and gain their branches.
    pruned = 0
    for name in sorted(plan):
        head, elements = wiring_elements(patched_nets[name].text)
        if not elements:
            raise DefError("net %s has no wiring in %s to keep" % (name, arguments.patched))
        shapes = [element_shape(element) for element in elements]
        for shape in plan[name]["prune"]:
            if shapes.count(shape) != 1:
                raise DefError("net %s: pruned shape '%s' stands %d times in its wiring in %s"
                               % (name, shape, shapes.count(shape), arguments.patched))
            index = shapes.index(shape)
            del shapes[index]
            del elements[index]
            pruned += 1
        connections = set(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head.split("+")[0]))
        for branch, entry in sorted(plan[name]["branches"].items()):
            pins = entry["pins"]
            branch_head, branch_elements = wiring_elements(session_nets[branch].text)
            found = set(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", branch_head.split("+")[0]))
            taps = {pin for pin in found if pin[0] == "PIN"}
            cells = {(instance.replace("\\", ""), pin) for instance, pin in found - taps}
            wanted = {tuple(pin.rsplit("/", 1)) for pin in pins}
            if len(taps) != 1 or cells != wanted:
                raise DefError("branch %s of net %s connects %s in %s, not its tap and %s"
                               % (branch, name, " ".join(sorted("%s/%s" % pin for pin in found)), arguments.session,
                                  " ".join(sorted(pins))))
            if not {(instance.replace("\\", ""), pin) for instance, pin in connections} >= wanted:
                raise DefError("branch %s of net %s reaches pins that %s does not give the net" % (branch, name, arguments.patched))
            if not branch_elements:
                raise DefError("branch %s of net %s has no wiring in %s" % (branch, name, arguments.session))
            check_vias(name, [["ROUTED"] + [token for element in branch_elements for token in ["NEW"] + element][1:]])
            elements = join_branch(name, entry["tap"], elements, branch_elements, widths, library, session_vias)
        items[name] = write_item(head, elements)

    temporary = arguments.out + ".new"
    with open(temporary, "w") as handle:
        for statement in patched:
            if statement.section == "NETS" and statement.kind == "item" and statement.name in touched:
                handle.write(items[statement.name])
            else:
                handle.write(statement.text)
    os.replace(temporary, arguments.out)
    print("splice_def: %d touched nets spliced into %s, %d keep released wiring with %d shapes pruned and %d branches"
          % (len(touched), arguments.out, len(plan), pruned, len(branch_names)))


# ---------------------------------------------------------------------------
# Comparison
# ---------------------------------------------------------------------------


def compare(reference, routed, touched, reference_path, routed_path, skip_comments):
    """Differences outside the touched nets, and the touched nets' items."""
    if skip_comments:
        reference = [statement for statement in reference if statement.kind != "comment"]
        routed = [statement for statement in routed if statement.kind != "comment"]
    differences = []
    pairs = {}
    if len(reference) != len(routed):
        differences.append("%s has %d statements, %s has %d" % (reference_path, len(reference), routed_path, len(routed)))
    for old, new in zip(reference, routed):
        if old.key() != new.key():
            differences.append("%s:%d %s %s stands where %s:%d has %s %s"
                               % (routed_path, new.line, new.section or "", new.name,
                                  reference_path, old.line, old.section or "", old.name))
            if len(differences) >= 20:
                break
            continue
        if old.section == "NETS" and old.kind == "item" and old.name in touched:
            pairs[old.name] = (old, new)
            continue
        if old.text != new.text:
            differences.append("%s:%d %s %s differs from %s:%d"
                               % (routed_path, new.line, old.section or "header", old.name or old.kind,
                                  reference_path, old.line))
            if len(differences) >= 20:
                break
    return differences, pairs


def command_compare(arguments):
    touched = read_names(arguments.touched)
    allowed = read_allowed(arguments.allowed_layers)
    library = lef_vias(arguments.lef)
    patched = read_def(arguments.patched)
    routed = read_def(arguments.routed)
    check_counts(patched, arguments.patched)
    check_counts(routed, arguments.routed)
    net_items(patched, touched, arguments.patched)
    net_items(routed, touched, arguments.routed)
    failures = []
    lines = []

    differences, pairs = compare(patched, routed, touched, arguments.patched, arguments.routed, False)
    if differences:
        failures.append("%s differs from %s outside the touched nets" % (arguments.routed, arguments.patched))
        failures.extend("  " + text for text in differences)
    lines.append("%-34s %d statements, %d touched nets" % ("Statements compared", len(patched), len(touched)))
    lines.append("%-34s %s" % ("Outside the touched nets", "identical" if not differences else "DIFFERENT"))

    # Touched nets keep their connections. Wiring that the patched DEF
    # already holds may lose shapes and gain others, within the allowed
    # layers alone.
    vias = via_layers(routed)
    patched_vias = via_layers(patched)
    used = set()
    kept_nets = 0
    removed_count = 0
    for name in sorted(pairs):
        old, new = pairs[name]
        kept, _ = split_wiring(old.text)
        routed_tokens, _ = split_wiring(new.text)
        if routed_tokens != kept:
            failures.append("touched net %s has other connections or properties in %s" % (name, arguments.routed))
        old_elements = [" ".join(element) for element in wiring_elements(old.text)[1]]
        new_elements = [" ".join(element) for element in wiring_elements(new.text)[1]]
        if old_elements:
            kept_nets += 1
        removed = list(old_elements)
        added = []
        for element in new_elements:
            if element in removed:
                removed.remove(element)
            else:
                added.append(element)
        removed_count += len(removed)
        layers = set()
        for element, known in [(element, vias) for element in added] + [(element, patched_vias) for element in removed]:
            tokens = element.split()
            layers |= element_layers(tokens, library, known)
            for via in wiring_use([["ROUTED"] + tokens])[1]:
                if via not in library and via not in known:
                    failures.append("touched net %s uses undefined via %s" % (name, via))
        outside = sorted(layers - allowed)
        if outside:
            failures.append("touched net %s changes wiring on layers %s, outside %s"
                            % (name, ", ".join(outside), " ".join(sorted(allowed))))
        used |= layers
    lines.append("%-34s %s" % ("Layers of the changed wiring", " ".join(sorted(used, key=layer_order)) or "-"))
    lines.append("%-34s %d nets, %d shapes taken out or split" % ("Wiring kept from the patched DEF", kept_nets, removed_count))

    # The released DEF, where given, must agree outside the touched nets as
    # well. The touched nets' own wiring on the held layers, above the top
    # layer, must also be as released, or those masks change.
    if arguments.base:
        base = read_def(arguments.base)
        check_counts(base, arguments.base)
        net_items(base, touched, arguments.base)
        differences, base_pairs = compare(base, routed, touched, arguments.base, arguments.routed, True)
        if differences:
            failures.append("%s differs from %s outside the touched nets" % (arguments.routed, arguments.base))
            failures.extend("  " + text for text in differences)
        lines.append("%-34s %s" % ("Released DEF outside touched nets", "identical" if not differences else "DIFFERENT"))
        base_vias = via_layers(base)
        changed = []
        for name in sorted(base_pairs):
            old, new = base_pairs[name]
            released = held_part(split_wiring(old.text)[1], allowed, library, base_vias)
            kept = held_part(split_wiring(new.text)[1], allowed, library, vias)
            if released != kept:
                layers = sorted({layer for element in released ^ kept for layer in element[0]} - allowed, key=layer_order)
                changed.append("touched net %s: its wiring on held layers %s is not as released"
                               % (name, ", ".join(layers)))
        lines.append("%-34s %s" % ("Touched nets on held layers", "as released" if not changed else
                                   "%d nets changed" % len(changed)))
        if arguments.allow_held_changes:
            lines.extend("  " + text for text in changed)
        else:
            failures.extend(changed)

    report = "\n".join(["Comparison", ""] + lines + [""] + ["FAIL " + text for text in failures])
    if arguments.report:
        with open(arguments.report, "w") as handle:
            handle.write(report.rstrip() + "\n")
    print(report.rstrip())
    if failures:
        fail("%d faults in the comparison" % len(failures))
    print("splice_def: comparison passes")


def layer_order(name):
    match = re.match(r"^([A-Za-z]+)(\d+)$", name)
    if not match:
        return (1000.0, name)
    level = int(match.group(2)) + (0.5 if match.group(1).upper().startswith("V") else 0.0)
    return (level, name)


# ---------------------------------------------------------------------------
# Test input
# ---------------------------------------------------------------------------


def command_shift(arguments):
    """A copy of a DEF with one segment of the first wired net outside the
    list moved by one track, for a comparison that must fail."""
    touched = read_names(arguments.touched)
    statements = read_def(arguments.routed)
    target = None
    for statement in statements:
        if statement.section == "NETS" and statement.kind == "item" and statement.name not in touched:
            match = re.search(r"(NEW \S+ \( )(-?\d+)( -?\d+ \) \( )", statement.text)
            if match:
                target = statement
                break
    if target is None:
        fail("no wired net outside the touched nets in " + arguments.routed)
    moved = int(match.group(2)) + arguments.step
    target.text = target.text[:match.start(2)] + str(moved) + target.text[match.end(2):]
    with open(arguments.out, "w") as handle:
        for statement in statements:
            handle.write(statement.text)
    print("splice_def: net %s moved by %d dbu in %s" % (target.name, arguments.step, arguments.out))


def main():
    parser = argparse.ArgumentParser(description="splice patch wiring into a DEF and compare")
    commands = parser.add_subparsers(dest="command", required=True)

    splice = commands.add_parser("splice")
    splice.add_argument("--patched", required=True)
    splice.add_argument("--session", required=True)
    splice.add_argument("--touched", required=True)
    splice.add_argument("--lef", nargs="+", required=True)
    splice.add_argument("--branches", required=True)
    splice.add_argument("--out", required=True)

    check = commands.add_parser("compare")
    check.add_argument("--patched", required=True)
    check.add_argument("--routed", required=True)
    check.add_argument("--touched", required=True)
    check.add_argument("--allowed-layers", required=True)
    check.add_argument("--lef", nargs="+", required=True)
    check.add_argument("--base")
    check.add_argument("--report")
    check.add_argument("--allow-held-changes", action="store_true")

    shift = commands.add_parser("shift")
    shift.add_argument("--routed", required=True)
    shift.add_argument("--touched", required=True)
    shift.add_argument("--step", type=int, default=36)
    shift.add_argument("--out", required=True)

    arguments = parser.parse_args()
    try:
        {"splice": command_splice, "compare": command_compare, "shift": command_shift}[arguments.command](arguments)
    except DefError as error:
        fail(str(error))


if __name__ == "__main__":
    main()
