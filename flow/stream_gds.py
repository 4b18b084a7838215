# Gallarate-FDE GDS merge

import argparse
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--tech", required=True, help="KLayout technology file of the platform")
parser.add_argument("--lef", nargs="+", required=True)
parser.add_argument("--gds", nargs="+", required=True, help="cell layouts")
parser.add_argument("--empty", default="fakeram", help="prefix of cells that have no layout")
parser.add_argument("--top", required=True)
parser.add_argument("--out", required=True)
args = parser.parse_args()

# Read the DEF with the platform's layer map
# The LEF files are named in full, because the technology file counts its own LEF path from the DEF's folder.
technology = db.Technology()
technology.load(args.tech)
options = technology.load_layout_options
options.lefdef_config.lef_files = args.lef
options.lefdef_config.read_lef_with_def = False
layout = db.Layout()
print("stream: reading %s" % args.def_file)
layout.read(args.def_file, options)
top = layout.cell(args.top)
if top is None:
    sys.exit("FAIL: no cell %s in %s" % (args.top, args.def_file))

# Replace each cell's abstract by its layout
placed = {layout.cell(index).name for index in top.each_child_cell()}
found = set()
for path in args.gds:
    library = db.Layout()
    library.read(path)
    for cell in library.each_cell():
        if cell.name not in placed or cell.name in found:
            continue
        target = layout.cell(cell.name)
        target.clear()
        target.copy_tree(cell)
        found.add(cell.name)
    print("stream: %s read, %d cells taken so far" % (path, len(found)))

# Leave the macros as empty cells
missing = []
for name in sorted(placed - found):
    cell = layout.cell(name)
    if name.startswith(args.empty):
        cell.clear()
        print("stream: %s kept empty, it has no layout" % name)
    elif not name.startswith("VIA") and "via" not in name.lower():
        missing.append(name)
if missing:
    sys.exit("FAIL: no layout for %s" % ", ".join(missing[:10]))

# Write the layout
for cell in list(layout.each_cell()):
    if cell.cell_index() != top.cell_index() and cell.parent_cells() == 0:
        cell.delete()
save = db.SaveLayoutOptions()
save.format = "GDS2"
layout.write(args.out, save)
print("stream: wrote %s with %d cells" % (args.out, layout.cells()))
