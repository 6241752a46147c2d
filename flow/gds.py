import argparse
import fnmatch
import glob
import os
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7"))
parser.add_argument("--lef", action="append", default=[], help="macro LEF, in addition to the platform's cell LEFs")
parser.add_argument("--allow-empty", action="append", default=["fake*"], help="cells that may stay empty")
args = parser.parse_args()

# READ OPTIONS
# The technology file's LEF paths count from the DEF's folder, so every LEF is named here by its full path.
technology = db.Technology()
technology.load(os.path.join(args.platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.lef_files = (
    [os.path.join(args.platform, "lef", "asap7_tech_1x_201209.lef")]
    + sorted(glob.glob(os.path.join(args.platform, "lef", "asap7sc7p5t_28_*_1x_220121a.lef")))
    + [os.path.abspath(lef) for lef in args.lef]
)
lefdef.read_lef_with_def = False

# Cells become empty placeholders, filled from the cells' own GDS below.
lefdef.macro_resolution_mode = 2

# LAYOUT FROM DEF
layout = db.Layout()
layout.read(args.def_file, options)
top = layout.top_cell()

# CELL LAYOUTS
for gds in sorted(glob.glob(os.path.join(args.platform, "gds", "*.gds"))):
    layout.read(gds)

# The libraries bring every cell they hold; those that the design does not use stand as extra top cells.
for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        layout.prune_cell(cell.cell_index(), -1)

# CHECKS
empty = []
for cell in layout.each_cell():
    if cell.cell_index() == top.cell_index() or not cell.is_empty():
        continue
    if any(fnmatch.fnmatch(cell.name, pattern) for pattern in args.allow_empty):
        continue
    empty.append(cell.name)
if empty:
    sys.exit("cells without layout: " + " ".join(sorted(empty)[:20]))

tops = [cell.name for cell in layout.top_cells()]
if tops != [top.name]:
    sys.exit("more than one top cell after the merge: " + " ".join(tops))

layout.write(args.out)
print(f"wrote {args.out}: top {top.name}, {layout.cells()} cells")
