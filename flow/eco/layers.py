import collections
import os
import re
import sys

import klayout.db as db

# Mask layers that differ between two GDS of one design, compared cell by cell: the top cell's
# own shapes, its instances (each differing instance counts on every layer its cell draws), and
# the contents of every cell of one name in both. Layers are named from the kit's layer
# properties; a change on any layer other than metal, via and their pins, labels and blockages
# fails, since a metal-only change keeps the base layers.

kit = os.environ["PLATFORM_DIR"]
names = {}
with open(f"{kit}/KLayout/asap7.lyp") as source:
    for match in re.finditer(r"<name>\s*(\d+)\s*/\s*(\d+)\s+([^<]*?)\s*</name>", source.read()):
        names[(int(match.group(1)), int(match.group(2)))] = match.group(3)


def layer_name(key):
    return names.get(key, f"{key[0]}/{key[1]}")


def is_metal(key):
    return bool(re.match(r"(M[1-9]|V[0-8])\b", layer_name(key)))


def fail(message):
    print(message, file=sys.stderr)
    sys.exit(1)


def read(path):
    layout = db.Layout()
    layout.read(path)
    tops = layout.top_cells()
    if len(tops) != 1:
        fail(f"{path}: {len(tops)} top cells")
    return layout, tops[0]


def shapes_of(layout, cell):
    found = collections.defaultdict(collections.Counter)
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        for shape in cell.shapes(index).each():
            found[(info.layer, info.datatype)][str(shape)] += 1
    return found


def instances_of(cell):
    return collections.Counter((inst.cell.name, str(inst.cplx_trans if inst.is_complex() else inst.trans))
                               for inst in cell.each_inst())


def drawn_layers(layout, cell, memo):
    if cell.cell_index() in memo:
        return memo[cell.cell_index()]
    layers = set()
    for index in layout.layer_indexes():
        if not cell.shapes(index).is_empty():
            info = layout.get_info(index)
            layers.add((info.layer, info.datatype))
    for child in cell.each_child_cell():
        layers |= drawn_layers(layout, layout.cell(child), memo)
    memo[cell.cell_index()] = layers
    return layers


before, before_top = read(os.environ["BEFORE_GDS"])
after, after_top = read(os.environ["AFTER_GDS"])
out_path = os.environ["OUT"]
if before_top.name != after_top.name:
    fail(f"top cells {before_top.name} and {after_top.name} differ")

# a planted fault: one standard cell of the later GDS moved by a site
if os.environ.get("PLANT") == "move":
    for inst in after_top.each_inst():
        if inst.cell.name.startswith("NAND2"):
            inst.transform(db.Trans(db.Vector(int(round(0.054 / after.dbu)), 0)))
            print(f"planted fault: {inst.cell.name} moved by one site")
            break

differences = collections.Counter()
reasons = collections.defaultdict(set)

# shapes drawn in the top cell itself
old_shapes = shapes_of(before, before_top)
new_shapes = shapes_of(after, after_top)
for key in set(old_shapes) | set(new_shapes):
    changed = sum(((old_shapes[key] - new_shapes[key]) + (new_shapes[key] - old_shapes[key])).values())
    if changed:
        differences[key] += changed
        reasons[key].add("top-level shapes")

# instances of the top cell
memo_before = {}
memo_after = {}
old_instances = instances_of(before_top)
new_instances = instances_of(after_top)
for (name, trans), count in ((old_instances - new_instances) + (new_instances - old_instances)).items():
    layout, memo = (before, memo_before) if before.cell(name) is not None else (after, memo_after)
    for key in drawn_layers(layout, layout.cell(name), memo):
        differences[key] += count
        reasons[key].add(f"instances of {name}" if not name.startswith("VIA") else "via instances")

# every cell of one name in both, its own shapes and instances
changed_cells = []
for cell in before.each_cell():
    if cell.name == before_top.name:
        continue
    other = after.cell(cell.name)
    if other is None:
        continue
    old = shapes_of(before, cell)
    new = shapes_of(after, other)
    keys = {key for key in set(old) | set(new) if old[key] != new[key]}
    if keys or instances_of(cell) != instances_of(other):
        changed_cells.append(cell.name)
        for key in keys or drawn_layers(before, cell, memo_before):
            differences[key] += 1
            reasons[key].add(f"cell {cell.name}")

def where(reasons):
    cells = sorted(reason[len("instances of "):] for reason in reasons if reason.startswith("instances of "))
    others = sorted(reason for reason in reasons if not reason.startswith("instances of "))
    if cells:
        others.append(f"instances of {len(cells)} kinds of cell ({', '.join(cells[:3])}"
                      + (", ..." if len(cells) > 3 else "") + ")")
    return "; ".join(others)


lines = ["layer\tname\tkind\tdifferences\twhere"]
base = []
for key in sorted(differences):
    kind = "metal/via" if is_metal(key) else "base"
    if kind == "base":
        base.append(layer_name(key))
    lines.append(f"{key[0]}/{key[1]}\t{layer_name(key)}\t{kind}\t{differences[key]}\t{where(reasons[key])}")
with open(out_path, "w") as out:
    out.write("\n".join(lines) + "\n")
print("\n".join(lines))
print(f"{len(differences)} layers differ, {len(base)} of them base layers; {len(changed_cells)} cell definitions differ")
if base:
    fail(f"FAIL base layers differ: {', '.join(base)}")
