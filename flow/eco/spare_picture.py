import sys

import klayout.db as db
import klayout.lay as lay

WIDTH_PX = 1500
CELL_COLOUR = "#e4e4e4"
SPARE_COLOUR = "#f0c0c0"
USED_COLOUR = "#c00000"
WIRE_COLOUR = "#1f4fb4"
CONNECTION_COLOUR = "#ff7f0e"
FRAME_COLOUR = "#000000"
# Wires and lines are drawn this wide, in um, so that they show at the
# picture's scale; a used spare gets a mark of this size about its centre.
WIRE_UM = 0.6
CONNECTION_UM = 0.3
USED_MARK_UM = (4.0, 2.8)
# Smaller cells are drawn at least this big.
MARK_UM = 1.0


def add_layer(view, number, colour):
    node = lay.LayerPropertiesNode()
    node.source = f"{number}/0@1"
    node.fill_color = int(colour[1:], 16)
    node.frame_color = int(colour[1:], 16)
    node.dither_pattern = 0
    node.width = 1
    view.insert_layer(view.end_layers(), node)


def marked(box):
    grow_x = max(0.0, (MARK_UM - box.width()) / 2)
    grow_y = max(0.0, (MARK_UM - box.height()) / 2)
    return box.enlarged(grow_x, grow_y)


def read_boxes(path):
    die = None
    shapes = {key: [] for key in ("cell", "spare", "used", "macro", "wire", "connection")}
    with open(path) as channel:
        for number, line in enumerate(channel, 1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                sys.exit(f"spare eco picture: unparsed line {number} of {path}")
            kind, name = fields[0], fields[1]
            values = [float(value) for value in fields[2:]]
            if kind == "die":
                die = db.DBox(*values)
            elif kind in ("wire", "connection"):
                shapes[kind].append((name, values))
            elif kind in shapes:
                shapes[kind].append((name, db.DBox(*values)))
            else:
                sys.exit(f"spare eco picture: unknown kind {kind} on line {number} of {path}")
    if die is None or not shapes["cell"] or not shapes["macro"] or not shapes["used"]:
        sys.exit(f"spare eco picture: {path} lacks the die, the cells, the macros or the used spares")
    return die, shapes


def frame(box, edge, dbu):
    return db.Region(box.to_itype(dbu)) - db.Region(box.enlarged(-edge, -edge).to_itype(dbu))


def line(values, width, dbu):
    x0, y0, x1, y1 = values
    path = db.DPath([db.DPoint(x0, y0), db.DPoint(x1, y1)], width, width / 2, width / 2)
    return path.to_itype(dbu)


def main(boxes_path, out_path):
    die, shapes = read_boxes(boxes_path)
    layout = db.Layout()
    layout.dbu = 0.001
    dbu = layout.dbu
    top = layout.create_cell("spare_eco")

    # CELLS AND UNUSED SPARES
    cell_layer = layout.layer(1, 0)
    region = db.Region()
    for _, box in shapes["cell"]:
        region.insert(box.to_itype(dbu))
    top.shapes(cell_layer).insert(region.merged())
    spare_layer = layout.layer(2, 0)
    region = db.Region()
    for _, box in shapes["spare"]:
        region.insert(marked(box).to_itype(dbu))
    top.shapes(spare_layer).insert(region.merged())

    # MACROS AND OUTLINE
    frame_layer = layout.layer(50, 0)
    for _, box in shapes["macro"]:
        top.shapes(frame_layer).insert(frame(box, 0.4, dbu))
    top.shapes(frame_layer).insert(frame(die, 0.4, dbu))

    # CHANGED NETS
    wire_layer = layout.layer(3, 0)
    for _, values in shapes["wire"]:
        top.shapes(wire_layer).insert(line(values, WIRE_UM, dbu))
    connection_layer = layout.layer(4, 0)
    for _, values in shapes["connection"]:
        top.shapes(connection_layer).insert(line(values, CONNECTION_UM, dbu))

    # USED SPARES
    # A bold mark on each, and one label a group naming its used kinds.
    used_layer = layout.layer(5, 0)
    text_layer = layout.layer(51, 0)
    generator = db.TextGenerator.default_generator()
    half_x, half_y = USED_MARK_UM[0] / 2, USED_MARK_UM[1] / 2
    groups = {}
    for name, box in shapes["used"]:
        centre = box.center()
        top.shapes(used_layer).insert(
            db.DBox(centre.x - half_x, centre.y - half_y, centre.x + half_x, centre.y + half_y).to_itype(dbu))
        group, _, kind = name.rpartition("_")
        groups.setdefault(group, []).append((kind, box))
    # Groups that stand side by side would print their labels over each
    # other, so a label steps down until it is clear of those placed.
    placed = db.Region()
    for group, members in sorted(groups.items(), key=lambda item: -max(box.center().y for _, box in item[1])):
        right = max(box.right for _, box in members) + half_x + 0.8
        middle = sum(box.center().y for _, box in members) / len(members)
        label = f"{group} {', '.join(kind for kind, _ in members)}"
        text = generator.text(label, dbu, 2.4)
        offset = db.Vector(int(right / dbu), int((middle - 1.2) / dbu))
        while not (text.moved(offset).sized(int(0.5 / dbu)) & placed).is_empty():
            offset = offset - db.Vector(0, int(3.0 / dbu))
        placed += text.moved(offset).extents()
        top.shapes(text_layer).insert(text.moved(offset))

    # LEGEND
    left = die.right + 6.0
    routed = {name for name, _ in shapes["wire"]}
    nets = routed | {name for name, _ in shapes["connection"]}
    entries = [
        (cell_layer, f"standard cells ({len(shapes['cell'])})"),
        (spare_layer, f"unused spares ({len(shapes['spare'])})"),
        (used_layer, f"spares used by the ECO ({len(shapes['used'])})"),
        (connection_layer, f"changed nets, driver to each load ({len(nets)} nets)"),
        (wire_layer, f"their routed wires ({len(routed)} nets)"),
        (frame_layer, "SRAM macros and die outline"),
    ]
    for index, (layer, label) in enumerate(entries):
        y = die.top - 4.0 - index * 7.0
        swatch = db.DBox(left, y - 4.0, left + 5.0, y)
        if layer == frame_layer:
            top.shapes(layer).insert(frame(swatch, 0.4, dbu))
        else:
            top.shapes(layer).insert(swatch.to_itype(dbu))
        top.shapes(text_layer).insert(generator.text(label, dbu, 3.6).moved(
            db.Vector(int((left + 7.0) / dbu), int((y - 3.8) / dbu))))

    # VIEW
    view = lay.LayoutView()
    view.show_layout(layout, False)
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    add_layer(view, 1, CELL_COLOUR)
    add_layer(view, 2, SPARE_COLOUR)
    add_layer(view, 50, FRAME_COLOUR)
    add_layer(view, 3, WIRE_COLOUR)
    add_layer(view, 4, CONNECTION_COLOUR)
    add_layer(view, 5, USED_COLOUR)
    add_layer(view, 51, FRAME_COLOUR)
    view.max_hier()

    target = db.DBox(die.left - 2.0, die.bottom - 2.0, left + 100.0, die.top + 2.0)
    height = int(WIDTH_PX * target.height() / target.width())
    view.save_image_with_options(out_path, WIDTH_PX, height, 0, 1, 0, target, False)


if __name__ == "__main__":
    if len(sys.argv) != 3:
        sys.exit("usage: spare_picture.py BOXES PNG")
    main(sys.argv[1], sys.argv[2])
