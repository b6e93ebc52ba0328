import sys

import klayout.db as db
import klayout.lay as lay

KINDS = [
    ("released", "release 1.0 cells", "#d8d8d8"),
    ("removed", "1.0 cells removed by the ECO", "#d62728"),
    ("logic", "new logic", "#1f77b4"),
    ("flop", "new flops", "#2ca02c"),
    ("repair", "repair and hold buffers of the ECO", "#ff7f0e"),
]
WIDTH_PX = 1500
# New cells are drawn at least this wide and tall, in um, so that single
# cells show at the picture's scale.
MARK_UM = 1.0


def read_boxes(path):
    die = None
    boxes = {}
    macros = []
    with open(path) as channel:
        for number, line in enumerate(channel, 1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 5:
                sys.exit(f"eco picture: unparsed line {number} of {path}")
            box = db.DBox(*(float(value) for value in fields[1:]))
            if fields[0] == "die":
                die = box
            elif fields[0] == "macro":
                macros.append(box)
            elif fields[0] in {key for key, _, _ in KINDS}:
                boxes.setdefault(fields[0], []).append(box)
            else:
                sys.exit(f"eco picture: unknown kind {fields[0]} on line {number} of {path}")
    if die is None or not macros or "released" not in boxes:
        sys.exit(f"eco picture: {path} lacks the die, the macros or the released cells")
    return die, boxes, macros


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


def main(boxes_path, out_path):
    die, boxes, macros = read_boxes(boxes_path)
    layout = db.Layout()
    layout.dbu = 0.001
    dbu = layout.dbu
    top = layout.create_cell("eco")

    # CELLS BY KIND
    for number, (key, _, _) in enumerate(KINDS, 1):
        layer = layout.layer(number, 0)
        region = db.Region()
        for box in boxes.get(key, []):
            region.insert((box if key == "released" else marked(box)).to_itype(dbu))
        top.shapes(layer).insert(region.merged())

    # MACROS AND OUTLINE
    frame_layer = layout.layer(50, 0)
    edge = 0.4
    for box in macros + [die]:
        outer = db.Region(box.to_itype(dbu))
        inner = db.Region(box.enlarged(-edge, -edge).to_itype(dbu))
        top.shapes(frame_layer).insert(outer - inner)

    # LEGEND
    text_layer = layout.layer(51, 0)
    generator = db.TextGenerator.default_generator()
    row = 7.0
    left = die.right + 6.0
    top_y = die.top - 4.0
    for index, (key, label, _) in enumerate(KINDS):
        y = top_y - index * row
        top.shapes(layout.layer(index + 1, 0)).insert(db.DBox(left, y - 4.0, left + 5.0, y))
        text = generator.text(f"{label} ({len(boxes.get(key, []))})", dbu, 3.6).moved(
            db.Vector(int((left + 7.0) / dbu), int((y - 3.8) / dbu)))
        top.shapes(text_layer).insert(text)

    # VIEW
    view = lay.LayoutView()
    view.show_layout(layout, False)
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    for number, (_, _, colour) in enumerate(KINDS, 1):
        add_layer(view, number, colour)
    add_layer(view, 50, "#000000")
    add_layer(view, 51, "#000000")
    view.max_hier()

    target = db.DBox(die.left - 2.0, die.bottom - 2.0, left + 100.0, die.top + 2.0)
    height = int(WIDTH_PX * target.height() / target.width())
    view.save_image_with_options(out_path, WIDTH_PX, height, 0, 1, 0, target, False)


if __name__ == "__main__":
    if len(sys.argv) != 3:
        sys.exit("usage: picture.py BOXES PNG")
    main(sys.argv[1], sys.argv[2])
