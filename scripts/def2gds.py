# Streams the routed DEF to GDS with KLayout: the DEF's wiring and vias, the
# kit's standard-cell layouts, and the SRAMs as empty cells (black boxes, with
# no layout in the kit).
#   klayout -zz -r scripts/def2gds.py -rd def_file=D -rd out_file=G -rd platform=P -rd top=T
import glob
import os
import sys

import pya

lef_files = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")]
lef_files += sorted(glob.glob(os.path.join(platform, "lef", "asap7sc7p5t_28_[LRS]*_1x_220121a.lef")))
lef_files += [os.path.join(platform, "lef", name) for name in ("fakeram_256x128.lef", "fakeregfile_128x64.lef")]
gds_files = sorted(glob.glob(os.path.join(platform, "gds", "asap7sc7p5t_28_[LRS]*_220121a.gds")))
black_boxes = {"fakeram_256x128", "fakeregfile_128x64"}

tech = pya.Technology()
tech.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = tech.load_layout_options
options.lefdef_config.lef_files = lef_files
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(def_file, options)
top_cell = layout.cell(top)
if top_cell is None:
    sys.exit(f"def2gds: no cell {top} in {def_file}")

# The cells' LEF views are cleared and their GDS layouts read in their place.
for cell in layout.each_cell():
    if cell.cell_index() != top_cell.cell_index() and not cell.name.startswith("VIA"):
        cell.clear()
for gds in gds_files:
    layout.read(gds)

result = pya.Layout()
result.dbu = layout.dbu
result_top = result.create_cell(top)
result_top.copy_tree(top_cell)

empty = []
for cell in result.each_cell():
    if cell.cell_index() != result_top.cell_index() and cell.is_empty() and not cell.name.startswith("VIA"):
        empty.append(cell.name)
missing = sorted(set(empty) - black_boxes)
if missing:
    sys.exit(f"def2gds: cells without layout: {', '.join(missing[:20])}")
result.write(out_file)
print(f"def2gds: wrote {out_file}; empty black boxes: {', '.join(sorted(set(empty)))}")
