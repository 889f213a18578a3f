# ---------------------------------------------------------------------------
# rename_gds.py : top cell of the block's GDS renamed
# ---------------------------------------------------------------------------

# klayout -zz -rd in_gds=RAW -rd out_gds=OUT -rd old=NAME -rd new=NAME -r rename_gds.py
# klayout -zz -rd in_gds=RAW -rd check_gds=RENAMED -rd old=NAME -rd new=NAME -r rename_gds.py

import sys

import klayout.db as db


def fail(message):
    print(f"rename_gds: FAIL {message}")
    sys.exit(1)


def read(path):
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        fail(f"cannot read {path}: {error}")
    return layout


def top_names(layout):
    return sorted(cell.name for cell in layout.top_cells())


# ---------------------------------------------------------------------------
# Rename
# ---------------------------------------------------------------------------

layout = read(in_gds)
if top_names(layout) != [old]:
    fail(f"{in_gds}: top cells {top_names(layout)}, expected {old} alone")
if layout.cell(new) is not None:
    fail(f"{in_gds} already holds a cell {new}")

if "check_gds" not in globals():
    layout.rename_cell(layout.cell(old).cell_index(), new)

    # Dates are zeroed, so that one layout always gives the same file.
    options = db.SaveLayoutOptions()
    options.format = "GDS2"
    options.gds2_libname = layout.meta_info_value("libname") or "LIB"
    options.gds2_write_timestamps = False
    layout.write(out_gds, options)
    print(f"rename_gds: top cell {old} renamed {new} among {layout.cells()} cells, {out_gds}")
    sys.exit(0)

# ---------------------------------------------------------------------------
# Compare
# ---------------------------------------------------------------------------

# The renamed layout, its top cell read with the old name again, must hold
# the raw layout's cells, shapes and instances exactly.
renamed = read(check_gds)
if top_names(renamed) != [new]:
    fail(f"{check_gds}: top cells {top_names(renamed)}, expected {new} alone")
if renamed.cell(old) is not None:
    fail(f"{check_gds} still holds a cell {old}")
renamed.rename_cell(renamed.cell(new).cell_index(), old)

if renamed.dbu != layout.dbu or not db.LayoutDiff().compare(layout, renamed, db.LayoutDiff.Verbose):
    fail(f"{check_gds} differs from {in_gds} beyond the top cell's name")
print(f"rename_gds: PASS {check_gds} equals {in_gds} with {new} read as {old}, {renamed.cells()} cells")
