import os
import re
import sys

import pya

tech = pya.Technology()
tech.load(os.environ["TECH_FILE"])
options = tech.load_layout_options
# KLayout takes relative LEF paths from the DEF's folder, so each is made absolute.
options.lefdef_config.lef_files = [os.path.abspath(path) for path in os.environ["LEFS"].split()]
options.lefdef_config.read_lef_with_def = False

# layout of the DEF, with the cells' LEF shapes cleared so that only their own layouts remain
layout = pya.Layout()
layout.read(os.environ["IN_DEF"], options)
top = layout.top_cell()
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()

# Cells and blocks whose names meet in several files are the same layout, so a later copy replaces an earlier one.
merge = pya.LoadLayoutOptions()
merge.cell_conflict_resolution = pya.LoadLayoutOptions.CellConflictResolution.OverwriteCell
for path in os.environ["GDS_FILES"].split():
    layout.read(path, merge)

# The SRAM and register file views have no layout and stay empty cells.
allowed = re.compile(os.environ.get("GDS_ALLOW_EMPTY", "^$"))
empty = [layout.cell(index).name for index in top.called_cells() if layout.cell(index).is_empty()]
missing = [name for name in empty if not allowed.fullmatch(name)]
for name in sorted(set(empty) - set(missing)):
    print(f"gds: {name} has no layout and stays empty")
for name in sorted(missing):
    print(f"gds: error: {name} has no layout")

# only what the top cell uses
out = pya.Layout()
out.dbu = layout.dbu
out.create_cell(top.name).copy_tree(top)

# GDS records carry the write time unless told not to, and a rewrite of an unchanged layout must give the same file.
save = pya.SaveLayoutOptions()
save.gds2_write_timestamps = False
out.write(os.environ["OUT_GDS"], save)
print(f"gds: {top.name} with {len(top.called_cells())} cells, {len(missing)} without layout")
sys.exit(1 if missing else 0)
