import os
import re
import sys

import klayout.db as db

kit = os.environ["PLATFORM_DIR"]
design = os.environ["DESIGN"]
lefs = [f"{kit}/lef/asap7_tech_1x_201209.lef"]
lefs += [f"{kit}/lef/asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in ("R", "L")]
lefs += os.environ["MACRO_LEFS"].split()
cell_gds = [f"{kit}/gds/asap7sc7p5t_28_{vt}_220121a.gds" for vt in ("R", "L")]

technology = db.Technology()
technology.load(f"{kit}/KLayout/asap7.lyt")
options = technology.load_layout_options

# The LEF files are named in full, because the technology file's own list counts from the DEF's
# folder, and a DEF read from elsewhere then loses its vias with only a warning.
options.lefdef_config.lef_files = lefs
options.lefdef_config.read_lef_with_def = False

# The layout keeps the kit's unit of 0.25 nm, which is finer than the DEF's, so the reader's
# warning about the DEF units is expected.
layout = db.Layout()
layout.read(os.environ["DEF"], options)
top = layout.cell(design)

# cells of the LEF are emptied and filled again from the kit's GDS
masters = set()
for lef in lefs:
    with open(lef) as source:
        masters.update(re.findall(r"^MACRO\s+(\S+)", source.read(), re.MULTILINE))
used = {layout.cell(index).name for index in top.each_child_cell()}
for cell in layout.each_cell():
    if cell.name in masters:
        cell.clear()
for gds in cell_gds:
    layout.read(gds)

# The banks have no layout and stay empty, as black boxes. Any other empty cell is an error.
boxes = set()
for lef in os.environ["MACRO_LEFS"].split():
    with open(lef) as source:
        boxes.update(re.findall(r"^MACRO\s+(\S+)", source.read(), re.MULTILINE))
empty = sorted(name for name in used & masters - boxes if layout.cell(name).is_empty())
if empty:
    sys.exit(f"no layout for {len(empty)} cells: {' '.join(empty[:10])}")

# only the design's own tree goes into the file
final = db.Layout()
final.dbu = layout.dbu
final.create_cell(design).copy_tree(top)
save = db.SaveLayoutOptions()
save.gds2_write_timestamps = False
final.write(os.environ["GDS"], save)
print(f"wrote {os.environ['GDS']}: {len(used)} cells, black boxes {' '.join(sorted(boxes & used))}")
