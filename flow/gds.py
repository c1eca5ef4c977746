"""Stream a routed DEF to GDS with the cell layouts merged in."""
import argparse
import os
import re
import sys

import klayout.db as kdb

parser = argparse.ArgumentParser()
parser.add_argument("design")
parser.add_argument("def_file")
parser.add_argument("out_gds")
parser.add_argument("lyt")
parser.add_argument("--lef", nargs="+", required=True)
parser.add_argument("--gds", nargs="+", required=True)
parser.add_argument("--empty", default="")
args = parser.parse_args()

# The kit's layer map, with every LEF named by its full path: the technology's own LEF paths count
# from the DEF's folder, and a via LEF that isn't found is dropped with only a warning. Relative
# paths count from there too, so a block's LEF given as build/... was lost and its mirrored
# instances were placed as if it had no height.
missing = [path for path in args.lef + args.gds if not os.path.isfile(path)]
if missing:
    sys.exit(f"not found: {' '.join(missing)}")

technology = kdb.Technology()
technology.load(args.lyt)
options = technology.load_layout_options
options.lefdef_config.lef_files = [os.path.abspath(path) for path in args.lef]
options.lefdef_config.read_lef_with_def = False

layout = kdb.Layout()
layout.read(args.def_file, options)
top = layout.cell(args.design)
if top is None:
    sys.exit(f"no cell {args.design} in {args.def_file}")

# Cells come from their own layouts, vias from the DEF.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for gds in args.gds:
    layout.read(gds)

allowed = re.compile(args.empty) if args.empty else None
missing = []
for index in top.each_child_cell():
    child = layout.cell(index)
    if child.is_empty() and not child.name.startswith("VIA_"):
        if allowed is None or not allowed.fullmatch(child.name):
            missing.append(child.name)
if missing:
    sys.exit(f"cells without layout: {' '.join(sorted(missing))}")

output = kdb.Layout()
output.dbu = layout.dbu
output.create_cell(args.design).copy_tree(top)
output.write(args.out_gds)
print(f"{args.out_gds}: {sum(1 for _ in output.each_cell())} cells")
