import fnmatch
import os
import sys

import klayout.db as db

def_file, gds_file = sys.argv[1:3]
platform = os.environ["PLATFORM_DIR"]
lef_files = [os.environ["TECH_LEF"]] + os.environ["CELL_LEFS"].split() + os.environ["MACRO_LEFS"].split()
cell_layouts = os.environ["GDS_FILES"].split()
allow_empty = os.environ["GDS_ALLOW_EMPTY"].split()

# The technology file finds its LEFs from the DEF's folder, so they are given here in full, or the
# signal vias are lost with only a warning.
technology = db.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.lef_files = lef_files
lefdef.read_lef_with_def = False
lefdef.macro_resolution_mode = 2
lefdef.macro_layout_files = cell_layouts

layout = db.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# Every cell must have come with its layout. The memory macros are abstracts with no drawn view, so
# they stay as empty cells, which the pattern list allows.
empty = []
for cell in layout.each_cell():
    if cell.cell_index() == top.cell_index():
        continue
    if cell.is_empty() or cell.bbox().empty():
        if not any(fnmatch.fnmatch(cell.name, pattern) for pattern in allow_empty):
            empty.append(cell.name)
if empty:
    sys.exit(f"cells without a layout: {' '.join(sorted(empty)[:20])}")

layout.write(gds_file)

print(f"gds: {gds_file}, top {top.name}, {layout.cells()} cells, bbox {top.dbbox()}")
