import sys

import klayout.db as db
import klayout.lay as lay

WIDTH_PX = 1500
REACH_UM = 30.0
CELL_COLOUR = "#d0d0d0"
REACH_COLOUR = "#b3cfea"
SPARE_COLOUR = "#c00000"
FRAME_COLOUR = "#000000"


def read_boxes(path):
    die = None
    cells = []
    macros = []
    groups = []
    with open(path) as channel:
        for number, line in enumerate(channel, 1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                sys.exit(f"spare picture: unparsed line {number} of {path}")
            kind = fields[0]
            box = db.DBox(*(float(value) for value in fields[2:]))
            if kind == "die":
                die = box
            elif kind == "macro":
                macros.append(box)
            elif kind == "cell":
                cells.append(box)
            elif kind == "spare":
                groups.append(box)
            else:
                sys.exit(f"spare picture: unknown kind {kind} on line {number} of {path}")
    if die is None or not cells or not macros or not groups:
        sys.exit(f"spare picture: {path} lacks the die, the cells, the macros or the spare groups")
    return die, cells, macros, groups


def add_layer(view, number, colour, filled=True, width=1):
    node = lay.LayerPropertiesNode()
    node.source = f"{number}/0@1"
    node.fill_color = int(colour[1:], 16)
    node.frame_color = int(colour[1:], 16)
    node.dither_pattern = 0 if filled else 1
    node.width = width
    view.insert_layer(view.end_layers(), node)


def frame(box, edge, dbu):
    return db.Region(box.to_itype(dbu)) - db.Region(box.enlarged(-edge, -edge).to_itype(dbu))


def main(boxes_path, out_path):
    die, cells, macros, groups = read_boxes(boxes_path)
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("spares")
    dbu = layout.dbu

    # CELLS
    cell_layer = layout.layer(1, 0)
    region = db.Region()
    for box in cells:
        region.insert(box.to_itype(dbu))
    top.shapes(cell_layer).insert(region.merged())

    # REACH
    # The points whose farthest corner of a group's box lies within reach
    # form a diamond about the box's centre.
    reach_layer = layout.layer(2, 0)
    for box in groups:
        radius = REACH_UM - (box.width() + box.height()) / 2
        centre = box.center()
        diamond = db.DPolygon([db.DPoint(centre.x - radius, centre.y), db.DPoint(centre.x, centre.y + radius),
                               db.DPoint(centre.x + radius, centre.y), db.DPoint(centre.x, centre.y - radius)])
        outline = db.Region(diamond.to_itype(dbu)) - db.Region(diamond.sized(-0.15).to_itype(dbu))
        top.shapes(reach_layer).insert(outline & db.Region(die.to_itype(dbu)))

    # MACROS AND OUTLINE
    frame_layer = layout.layer(50, 0)
    for box in macros + [die]:
        top.shapes(frame_layer).insert(frame(box, 0.4, dbu))

    # SPARE GROUPS
    # A bold mark centred on each group, far larger than the group itself.
    spare_layer = layout.layer(3, 0)
    for box in groups:
        centre = box.center()
        top.shapes(spare_layer).insert(db.DBox(centre.x - 2.4, centre.y - 1.6, centre.x + 2.4, centre.y + 1.6).to_itype(dbu))

    # LEGEND
    text_layer = layout.layer(51, 0)
    generator = db.TextGenerator.default_generator()
    left = die.right + 6.0
    entries = [
        (cell_layer, f"standard cells ({len(cells)})"),
        (spare_layer, f"spare groups ({len(groups)})"),
        (reach_layer, f"reach of a group ({REACH_UM:.0f} um)"),
        (frame_layer, "SRAM macros and die outline"),
    ]
    for index, (layer, label) in enumerate(entries):
        y = die.top - 4.0 - index * 7.0
        swatch = db.DBox(left, y - 4.0, left + 5.0, y)
        if layer in (frame_layer, reach_layer):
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
    add_layer(view, 2, REACH_COLOUR)
    add_layer(view, 50, FRAME_COLOUR)
    add_layer(view, 3, SPARE_COLOUR)
    add_layer(view, 51, FRAME_COLOUR)
    view.max_hier()

    target = db.DBox(die.left - 2.0, die.bottom - 2.0, left + 80.0, die.top + 2.0)
    height = int(WIDTH_PX * target.height() / target.width())
    view.save_image_with_options(out_path, WIDTH_PX, height, 0, 1, 0, target, False)


if __name__ == "__main__":
    if len(sys.argv) != 3:
        sys.exit("usage: spare_picture.py BOXES PNG")
    main(sys.argv[1], sys.argv[2])
