import os
import re
import sys

import klayout.db as db

# GDS of a level from its routed DEF: the kit's cells and the blocks below are filled in from their
# GDS, and the file is written without time stamps, so that it repeats byte for byte.

kit = os.environ["PLATFORM_DIR"]
design = os.environ["DESIGN"]
lefs = [f"{kit}/lef/asap7_tech_1x_201209.lef"]
lefs += [f"{kit}/lef/asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in ("R", "L")]
lefs += [os.path.abspath(path) for path in os.environ["MACRO_LEFS"].split()]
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

def fail(message):
    # KLayout turns sys.exit with a message into a status of 0, so the status is given as a number
    print(message, file=sys.stderr)
    sys.exit(1)


# A hardened block below (BLOCK_GDS, the slice's GDS for the top) takes its own layout: its cell's
# shapes are copied in, its kit cells become the kit's cells here, and its other cells (vias, and
# the banks, which stay black boxes) are copied under their names, or under the block's name as a
# prefix where this layout has a different cell of that name.
filled = set()
black = set()


def copy_cell(blocks, source, target, mapping, block_name):
    for index in blocks.layer_indexes():
        info = blocks.get_info(index)
        target.shapes(layout.layer(info.layer, info.datatype)).insert(source.shapes(index))
    for inst in source.each_inst():
        child = inst.cell
        if child.cell_index() not in mapping:
            here = layout.cell(child.name)
            if child.name in masters:
                if here is None:
                    fail(f"kit cell {child.name} of {block_name} is missing here")
                mapping[child.cell_index()] = here.cell_index()
            else:
                name = child.name
                if here is not None:
                    name = f"{block_name}_{child.name}"
                new = layout.create_cell(name)
                mapping[child.cell_index()] = new.cell_index()
                copy_cell(blocks, child, new, mapping, block_name)
                if child.is_empty() and not child.child_cells():
                    black.add(name)
        trans = inst.cplx_trans if inst.is_complex() else inst.trans
        if inst.is_regular_array():
            fail(f"{block_name}: arrays of instances are not copied")
        target.insert(db.CellInstArray(mapping[child.cell_index()], trans))


for path in os.environ.get("BLOCK_GDS", "").split():
    blocks = db.Layout()
    blocks.read(path)
    if abs(blocks.dbu - layout.dbu) > 1e-12:
        fail(f"{path}: unit {blocks.dbu} um, not {layout.dbu} um as here")
    for source in blocks.top_cells():
        target = layout.cell(source.name)
        if target is None or source.name not in used:
            fail(f"{path}: its top cell {source.name} is not a block of {design}")
        copy_cell(blocks, source, target, {}, source.name)
        filled.add(source.name)
        print(f"{source.name}: layout from {path}")

# Macros without a layout of their own (the SRAMs) stay empty, as black boxes. Any other empty cell
# is an error.
boxes = set()
for lef in os.environ["MACRO_LEFS"].split():
    with open(lef) as source:
        boxes.update(re.findall(r"^MACRO\s+(\S+)", source.read(), re.MULTILINE))
boxes -= filled
boxes |= black
empty = sorted(name for name in used & masters - boxes if layout.cell(name).is_empty())
if empty:
    fail(f"no layout for {len(empty)} cells: {' '.join(empty[:10])}")

# only the design's own tree goes into the file
final = db.Layout()
final.dbu = layout.dbu
final.create_cell(design).copy_tree(top)
save = db.SaveLayoutOptions()
save.gds2_write_timestamps = False
final.write(os.environ["GDS"], save)
print(f"wrote {os.environ['GDS']}: {len(used)} cells, black boxes {' '.join(sorted(boxes & (used | black)))}")
