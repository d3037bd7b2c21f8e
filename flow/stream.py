#!/usr/bin/env python3
import os
import re
import sys

import klayout.db as db

top_name, def_path, gds_path = sys.argv[1:4]
kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2")
cells = os.path.join(kit, "libs.ref", "sg13g2_stdcell")
srams = os.path.join(kit, "libs.ref", "sg13g2_sram")
macros = ["RM_IHPSG13_1P_512x32_c2_bm_bist", "RM_IHPSG13_1P_64x64_c2_bm_bist"]

# every LEF by its full path: a technology file would resolve its LEF list
# from the DEF's folder, and a miss there only warns while the vias vanish
options = db.LoadLayoutOptions()
config = options.lefdef_config
config.dbu = 0.001
config.map_file = os.path.join(kit, "libs.tech", "klayout", "tech", "sg13g2.map")
config.read_lef_with_def = False
config.lef_files = [os.path.join(cells, "lef", "sg13g2_tech.lef"), os.path.join(cells, "lef", "sg13g2_stdcell.lef")] + [
    os.path.join(srams, "lef", f"{macro}.lef") for macro in macros
]
for path in config.lef_files:
    if not os.path.isfile(path):
        sys.exit(f"ERROR: missing LEF {path}")

layout = db.Layout()
layout.read(def_path, options)
top = layout.cell(top_name)
if top is None:
    sys.exit(f"ERROR: no cell {top_name} in {def_path}")

# cell views from the LEFs are emptied and filled again from the kit's GDS
via_cells = set()
library_cells = set()
for cell in layout.each_cell():
    if cell.cell_index() == top.cell_index():
        continue
    if cell.name.startswith("VIA_"):
        via_cells.add(cell.name)
    else:
        library_cells.add(cell.name)
        cell.clear()

for path in [os.path.join(cells, "gds", "sg13g2_stdcell.gds")] + [os.path.join(srams, "gds", f"{macro}.gds") for macro in macros]:
    layout.read(path)

empty = sorted(name for name in library_cells if layout.cell(name).is_empty() and layout.cell(name).parent_cells())
if empty:
    sys.exit(f"ERROR: no GDS for {', '.join(empty)}")
if not via_cells:
    sys.exit("ERROR: the DEF's vias were not read")

# signal routing uses the technology LEF's vias: their cells must have come
# through with geometry, or the stream lost them
with open(config.lef_files[0]) as lef:
    lef_vias = set(re.findall(r"^via\s+(\S+)", lef.read(), re.IGNORECASE | re.MULTILINE))
used = {layout.cell(index).name for index in top.called_cells()}
routed = [name for name in via_cells & used if name[len("VIA_"):] in lef_vias]
hollow = sorted(name for name in via_cells & used if layout.cell(name).is_empty())
if not routed or hollow:
    sys.exit(f"ERROR: vias lost in the stream: {len(routed)} technology vias used, empty: {', '.join(hollow)}")

for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        layout.delete_cell_rec(cell.cell_index())

layout.write(gds_path)
print(f"{gds_path}: {os.path.getsize(gds_path) / 1e6:.1f} MB, {len(library_cells)} library cells, {len(via_cells)} via cells ({len(routed)} from the technology LEF)")
