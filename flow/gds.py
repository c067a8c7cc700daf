# ============================================================================
# gds.py    Stream a final DEF to GDS with the cell layouts merged
# ============================================================================

# klayout -zz -r flow/gds.py -rd def=DEF -rd out=GDS -rd top=NAME
#     -rd lyt=LYT -rd lefs="LEF ..." -rd gds="GDS ..." [-rd empty="PATTERN ..."]
# Cells named in a GDS of the list are replaced by that layout. A placed
# master that no GDS holds fails the run unless it matches one of the empty
# patterns (the kit's fakeram macros ship no layout).

import fnmatch
import sys

import klayout.db as db


def fail(message):
    print(f"gds: {message}", file=sys.stderr)
    sys.exit(1)


def_file = globals()["def"]
lef_files = lefs.split()
gds_files = gds.split()
empty_patterns = globals().get("empty", "").split()

# ----------------------------------------------------------------------------
# DEF with the kit's layer map
# ----------------------------------------------------------------------------

technology = db.Technology()
technology.load(lyt)
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_files

layout = db.Layout()
layout.read(def_file, options)
top_cell = layout.top_cell()
if top_cell.name != top:
    fail(f"DEF top cell is {top_cell.name}, expected {top}")

# ----------------------------------------------------------------------------
# Cell layouts
# ----------------------------------------------------------------------------

provided = set()
for file in gds_files:
    library = db.Layout()
    library.read(file)
    provided |= {cell.name for cell in library.each_cell()}

# Masters that the reader drew from LEF are emptied, and those with a layout
# get it below; vias stay as the reader drew them.
masters = set()
for instance in top_cell.each_inst():
    masters.add(instance.cell.name)
missing = []
for name in sorted(masters):
    if name in provided or any(fnmatch.fnmatch(name, pattern) for pattern in empty_patterns):
        layout.cell(name).clear()
    elif not name.startswith("VIA"):
        missing.append(name)
if missing:
    fail("no layout for " + " ".join(missing))

merge_options = db.LoadLayoutOptions()
merge_options.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.OverwriteCell
for file in gds_files:
    layout.read(file, merge_options)

# ----------------------------------------------------------------------------
# Output
# ----------------------------------------------------------------------------

# Only the top and what it instances go out.
for cell in list(layout.top_cells()):
    if cell.name != top:
        layout.prune_cell(cell.cell_index(), -1)

layout.write(out)
empty_masters = sorted(name for name in masters if layout.cell(name).is_empty())
print(f"gds: {out}, {len(masters)} masters, without layout: {' '.join(empty_masters)}")
