import argparse
import collections
import re
import sys

import klayout.db as db


def fail(message):
    print(f"MASKS FAIL: {message}")
    sys.exit(1)


# LAYER NAMES
# From the layer map of the kit's KLayout technology; a pin or label
# datatype belongs to the mask of its layer (M5.PIN to M5).
def layer_names(tech_path):
    text = open(tech_path).read()
    names = {}
    for mapping in re.findall(r"<layer-map>layer_map\((.*?)\)</layer-map>", text):
        for name, layer, datatype in re.findall(r"'\s*([\w.]+)\s*:\s*(\d+)/(\d+)\s*'", mapping):
            names[(int(layer), int(datatype))] = name
    if not names:
        fail(f"no layer map in {tech_path}")
    return names


def read_layout(path):
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        fail(f"cannot read {path}: {error}")
    tops = layout.top_cells()
    if len(tops) != 1:
        fail(f"{path} has {len(tops)} top cells")
    return layout


def layer_key(layout, index):
    info = layout.get_info(index)
    return (info.layer, info.datatype)


# SHAPES AND INSTANCES OF ONE CELL
def shapes_of(layout, cell):
    polygons = {}
    texts = {}
    for index in layout.layer_indexes():
        shapes = cell.shapes(index)
        if shapes.is_empty():
            continue
        key = layer_key(layout, index)
        polygons[key] = db.Region(shapes)
        texts[key] = collections.Counter(
            (shape.text_string, shape.text_trans.disp.x, shape.text_trans.disp.y)
            for shape in shapes.each(db.Shapes.STexts))
    return polygons, texts


def instances_of(layout, cell):
    found = collections.Counter()
    for instance in cell.each_inst():
        array = (instance.na, instance.nb, str(instance.a), str(instance.b)) if instance.is_regular_array() else ()
        found[(layout.cell(instance.cell_index).name, str(instance.trans), array)] += 1
    return found


# Layers with shapes anywhere below a cell.
def layers_below(layout, cell_name, cache):
    if cell_name not in cache:
        cell = layout.cell(cell_name)
        found = set()
        for index in layout.layer_indexes():
            if not cell.bbox_per_layer(index).empty():
                found.add(layer_key(layout, index))
        cache[cell_name] = found
    return cache[cell_name]


def compare(arguments):
    names = layer_names(arguments.tech)
    held = set(arguments.held.split())
    old = read_layout(arguments.old)
    new = read_layout(arguments.new)
    if old.top_cell().name != new.top_cell().name:
        fail(f"top cells {old.top_cell().name} and {new.top_cell().name}")
    if old.dbu != new.dbu:
        fail(f"database units {old.dbu} and {new.dbu}")

    # Differences by layer: the polygons of each cell's own shapes that the
    # two layouts do not share, texts, and the layers below instances that
    # stand in one layout only.
    differences = collections.defaultdict(collections.Counter)
    moved_cells = set()
    old_cache = {}
    new_cache = {}
    old_names = {cell.name for cell in old.each_cell()}
    new_names = {cell.name for cell in new.each_cell()}
    for name in sorted(old_names ^ new_names):
        layout, cache = (old, old_cache) if name in old_names else (new, new_cache)
        for key in layers_below(layout, name, cache):
            differences[key]["cells in one layout only"] += 1

    for name in sorted(old_names & new_names):
        old_cell = old.cell(name)
        new_cell = new.cell(name)
        old_polygons, old_texts = shapes_of(old, old_cell)
        new_polygons, new_texts = shapes_of(new, new_cell)
        for key in set(old_polygons) | set(new_polygons):
            before = old_polygons.get(key, db.Region())
            after = new_polygons.get(key, db.Region())
            changed = (before ^ after).count()
            if changed:
                differences[key]["polygons in the difference"] += changed
        for key in set(old_texts) | set(new_texts):
            changed = sum(((old_texts.get(key, collections.Counter()) - new_texts.get(key, collections.Counter()))
                           + (new_texts.get(key, collections.Counter()) - old_texts.get(key, collections.Counter()))).values())
            if changed:
                differences[key]["texts"] += changed
        old_instances = instances_of(old, old_cell)
        new_instances = instances_of(new, new_cell)
        for extra, layout, cache in ((old_instances - new_instances, old, old_cache),
                                     (new_instances - old_instances, new, new_cache)):
            for (child, _, _), count in extra.items():
                if not child.startswith("VIA"):
                    moved_cells.add(child)
                for key in layers_below(layout, child, cache):
                    differences[key]["via or cell instances"] += count

    # REPORT
    print(f"masks: {arguments.old} -> {arguments.new}")
    failures = []
    held_changed = set()
    for key in sorted(differences):
        name = names.get(key, "?")
        mask = name.split(".")[0]
        counts = ", ".join(f"{count} {what}" for what, count in sorted(differences[key].items()))
        print(f"layer {key[0]}/{key[1]} {name}: {counts}")
        if name == "?":
            failures.append(f"layer {key[0]}/{key[1]} is in no layer map and differs")
        elif mask in held:
            held_changed.add(mask)
    if held_changed:
        failures.insert(0, "held layers differ: " + " ".join(sorted(held_changed)))
    if moved_cells:
        failures.append(f"instances of {len(moved_cells)} cells differ: " + " ".join(sorted(moved_cells)[:8]))
    if failures:
        fail("; ".join(failures))
    print(f"MASKS PASS: {len(differences)} differing layers, none held ({' '.join(sorted(held))})")


# BAD INPUT
# A copy with the first shape of the top cell on one layer moved by 0.1 um.
def move_shape(arguments):
    names = layer_names(arguments.tech)
    keys = [key for key, name in names.items() if name == arguments.layer]
    if len(keys) != 1:
        fail(f"no single layer named {arguments.layer}")
    layout = read_layout(arguments.input)
    index = layout.find_layer(*keys[0])
    if index is None:
        fail(f"{arguments.input} has no layer {arguments.layer}")
    shapes = layout.top_cell().shapes(index)
    for shape in shapes.each(db.Shapes.SPolygons | db.Shapes.SBoxes | db.Shapes.SPaths):
        shape.transform(db.Trans(db.Vector(int(round(0.1 / layout.dbu)), 0)))
        break
    else:
        fail(f"the top cell of {arguments.input} has no shape on {arguments.layer}")
    layout.write(arguments.output)
    print(f"masks: one {arguments.layer} shape moved by 0.1 um in {arguments.output}")


def main():
    parser = argparse.ArgumentParser(description="Layer by layer differences between two GDS files of one block.")
    commands = parser.add_subparsers(dest="command", required=True)
    check = commands.add_parser("compare")
    check.add_argument("--tech", required=True)
    check.add_argument("--held", required=True)
    check.add_argument("old")
    check.add_argument("new")
    bad = commands.add_parser("move-shape")
    bad.add_argument("--tech", required=True)
    bad.add_argument("--layer", required=True)
    bad.add_argument("input")
    bad.add_argument("output")
    arguments = parser.parse_args()
    if arguments.command == "compare":
        compare(arguments)
    else:
        move_shape(arguments)


if __name__ == "__main__":
    main()
