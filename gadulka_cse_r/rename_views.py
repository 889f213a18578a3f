# ---------------------------------------------------------------------------
# rename_views.py : text views copied under another cell name
# ---------------------------------------------------------------------------

# rename_views.py rename --old NAME --new NAME RAW OUT
# rename_views.py compare --old NAME --new NAME RAW RENAMED
#
# The view kind follows from the file suffix. Only the statements below are
# renamed, with the title line of the file's own header.

import argparse
import os
import re
import sys


def fail(message):
    print(f"rename_views: FAIL {message}")
    sys.exit(1)


def read_text(path):
    try:
        with open(path, encoding="ascii", newline="") as handle:
            return handle.read()
    except (OSError, UnicodeDecodeError) as error:
        fail(f"cannot read {path}: {getattr(error, 'strerror', None) or error}")


def kind_of(path):
    for suffix, kind in ((".lef", "lef"), (".lib", "liberty"), (".v", "verilog"), (".spef", "spef"),
                         (".sdc", "sdc")):
        if path.endswith(suffix):
            return kind
    fail(f"{path}: no view kind for this suffix")


# ---------------------------------------------------------------------------
# Statements that name the cell
# ---------------------------------------------------------------------------

# Each entry holds a label, a pattern and the least and most count. Group 1
# of a pattern comes before the name, group 2 after it.
def statements(kind, name):
    name = re.escape(name)
    table = {
        "lef": [
            ("MACRO",          rf"^(MACRO ){name}()$",                             1, 1),
            ("FOREIGN",        rf"^(\s*FOREIGN ){name}(\s)",                       1, 1),
            ("SITE",           rf"^(\s*SITE ){name}(\s)",                          0, None),
            ("END",            rf"^(END ){name}()$",                               1, 1),
        ],
        "liberty": [
            ("library",        rf"^(\s*library\s*\(\s*\"?){name}((?:_\w+)?\"?\s*\))", 1, 1),
            ("cell",           rf"^(\s*cell\s*\(\s*\"?){name}(\"?\s*\))",          1, 1),
        ],
        "verilog": [
            ("module",         rf"^(\s*module\s+){name}([\s(])",                   1, 1),
        ],
        "spef": [
            ("*DESIGN",        rf"^(\*DESIGN\s+\"){name}(\")",                     1, 1),
        ],
        "sdc": [
            ("current_design", rf"^(\s*current_design\s+){name}([ \t]*)$",         1, 1),
        ],
    }
    return [(label, re.compile(pattern, re.M), least, most) for label, pattern, least, most in table[kind]]


# Comments are left out when the text is searched for a name that no rule
# renamed. Each kind has its own comment forms.
COMMENTS = {
    "lef":     r"#[^\n]*",
    "liberty": r"/\*.*?\*/",
    "verilog": r"/\*.*?\*/|//[^\n]*",
    "spef":    r"//[^\n]*",
    "sdc":     r"^\s*#[^\n]*",
}


def leftover(kind, text, name):
    code = re.sub(COMMENTS[kind], "", text, flags=re.S | re.M)
    return len(re.findall(rf"(?<![\w$\\]){re.escape(name)}(?!\w)", code))


def title_line(text, raw_file, old, new, new_file):
    """The header's title line, # FILE : ... or // FILE : ... or /* FILE : ..."""
    lines = text.split("\n", 3)
    for index, line in enumerate(lines[:3]):
        match = re.match(rf"^(#|//|/\*) {re.escape(raw_file)} : (.*)$", line)
        if match:
            rest = re.sub(rf"\b{re.escape(old)}\b", new, match.group(2))
            lines[index] = f"{match.group(1)} {new_file} : {rest}"
            return "\n".join(lines), 1
    return text, 0


def base_name(path):
    return path.rsplit("/", 1)[-1]


# ---------------------------------------------------------------------------
# Rename
# ---------------------------------------------------------------------------

def rename(args):
    kind = kind_of(args.raw)
    text = read_text(args.raw)
    if args.new in text:
        fail(f"{args.raw} already holds {args.new}")
    if kind == "verilog" and len(re.findall(r"^\s*module\s", text, re.M)) != 1:
        fail(f"{args.raw} is not a flat netlist of one module")

    counts = []
    for label, pattern, least, most in statements(kind, args.old):
        text, count = pattern.subn(rf"\g<1>{args.new}\g<2>", text)
        if count < least or (most is not None and count > most):
            expected = f"{least}" if least == most else f"at least {least}"
            fail(f"{args.raw}: {count} {label} statements name {args.old}, expected {expected}")
        counts.append((label, count))
    text, count = title_line(text, base_name(args.raw), args.old, args.new, base_name(args.out))
    counts.append(("title", count))

    missed = leftover(kind, text, args.old)
    if missed:
        fail(f"{args.raw}: {missed} more uses of {args.old} outside comments, which no rule renames")

    with open(args.out + ".new", "w", encoding="ascii", newline="") as handle:
        handle.write(text)
    os.replace(args.out + ".new", args.out)
    print(f"rename_views: {base_name(args.out):<28} " + ", ".join(f"{label} {count}" for label, count in counts))


# ---------------------------------------------------------------------------
# Compare
# ---------------------------------------------------------------------------

# The renamed view must name the new cell in every statement, and read back
# with the old name it must equal the raw view byte for byte, so that the
# checks made on the raw view hold for it.
def compare(args):
    kind = kind_of(args.raw)
    raw = read_text(args.raw)
    renamed = read_text(args.renamed)
    if args.new in raw:
        fail(f"{args.raw} already holds {args.new}, so the names cannot be mapped back")

    problems = []
    for label, pattern, least, most in statements(kind, args.new):
        count = len(pattern.findall(renamed))
        if count < least or (most is not None and count > most):
            problems.append(f"{count} {label} statements name {args.new}")
    missed = leftover(kind, renamed, args.old)
    if missed:
        problems.append(f"{missed} uses of {args.old} outside comments")
    if renamed.replace(args.new, args.old) != raw:
        problems.append(f"differs from {base_name(args.raw)} beyond the cell name")
    if problems:
        fail(f"{base_name(args.renamed)}: " + ", ".join(problems))
    print(f"rename_views: PASS {base_name(args.renamed):<28} equals {base_name(args.raw)} "
          f"with {args.new} read as {args.old}")


parser = argparse.ArgumentParser()
commands = parser.add_subparsers(dest="command", required=True)

renaming = commands.add_parser("rename")
renaming.add_argument("--old", required=True)
renaming.add_argument("--new", required=True)
renaming.add_argument("raw")
renaming.add_argument("out")
renaming.set_defaults(run=rename)

comparison = commands.add_parser("compare")
comparison.add_argument("--old", required=True)
comparison.add_argument("--new", required=True)
comparison.add_argument("raw")
comparison.add_argument("renamed")
comparison.set_defaults(run=compare)

arguments = parser.parse_args()
arguments.run(arguments)
