# GDS merge

import re
import sys

import pya

names = globals()
lef_files = names["lef_files"].split()
gds_files = names["gds_files"].split()
allow_empty = re.compile(names.get("allow_empty", "^$"))

# Read the DEF with the kit's layer map and the LEFs given by absolute path,
# since the technology's own LEF path counts from the DEF's folder
technology = pya.Technology()
technology.load(names["tech_file"])
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_files
options.lefdef_config.read_lef_with_def = False
layout = pya.Layout()
layout.read(names["def_file"], options)
top = layout.cell(names["top"])
if top is None:
    sys.exit(f"gds merge: no cell {names['top']} in {names['def_file']}")
print(f"gds merge: read {names['def_file']}")

# Empty the cells that the LEFs drew, and fill them from the cell libraries
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
        cell.clear()
for path in gds_files:
    layout.read(path)
    print(f"gds merge: read {path}")

# Read hardened blocks last, and let each cell of theirs replace the one of
# the same name. The block's GDS holds the library cells again, which would
# otherwise be drawn twice.
block_options = pya.LoadLayoutOptions()
block_options.cell_conflict_resolution = pya.LoadLayoutOptions.OverwriteCell
for path in names.get("block_gds_files", "").split():
    layout.read(path, block_options)
    print(f"gds merge: read {path}, its cells replacing those of the same name")

# Keep the design's tree alone
merged = pya.Layout()
merged.dbu = layout.dbu
merged_top = merged.create_cell(top.name)
merged_top.copy_tree(top)

# Stop on a cell without layout, unless its name is allowed to be empty
errors = 0
for cell in merged.each_cell():
    if cell.is_empty() and cell.cell_index() != merged_top.cell_index():
        if allow_empty.match(cell.name):
            print(f"gds merge: {cell.name} has no layout and stays empty")
        else:
            print(f"gds merge: error: {cell.name} has no layout")
            errors += 1
merged.write(names["out_file"])
print(f"gds merge: wrote {names['out_file']}")
if errors:
    sys.exit(1)
