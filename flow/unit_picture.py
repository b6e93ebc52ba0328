import sys

import klayout.db as db
import klayout.lay as lay

UNITS = [
    ("stream", "stream inputs and merge", "#1f77b4"),
    ("dispatch", "dispatch", "#ff7f0e"),
    ("feature_xbar", "feature crossbar", "#2ca02c"),
    ("feature_bank", "feature banks", "#8c564b"),
    ("lane", "lanes", "#9467bd"),
    ("psum_xbar", "partial-sum crossbar", "#d62728"),
    ("psum_bank", "partial-sum banks", "#17becf"),
    ("evict", "eviction collector", "#e377c2"),
    ("control", "control and registers", "#bcbd22"),
    ("trees", "clock and scan-enable trees", "#404040"),
    ("other", "output port buffers and cells with no unit", "#c0c0c0"),
]
OTHER = {"ports", "none"}
WIDTH_PX = 1500


def read_boxes(path):
    die = None
    cells = {}
    macros = []
    pins = {}
    with open(path) as channel:
        for number, line in enumerate(channel, 1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                sys.exit(f"unit picture: unparsed line {number} of {path}")
            kind, unit = fields[:2]
            box = db.DBox(*(float(value) for value in fields[2:]))
            if kind == "die":
                die = box
            elif kind == "macro":
                macros.append(box)
            elif kind == "pin":
                pins.setdefault(unit, []).append(box)
            elif kind == "cell":
                cells.setdefault("other" if unit in OTHER else unit, []).append(box)
            elif kind != "core":
                sys.exit(f"unit picture: unknown kind {kind} on line {number} of {path}")
    if die is None or not cells or not macros:
        sys.exit(f"unit picture: {path} lacks the die, the cells or the macros")
    unknown = set(cells) - {key for key, _, _ in UNITS}
    if unknown:
        sys.exit(f"unit picture: no colour for {', '.join(sorted(unknown))}")
    return die, cells, macros, pins


def add_layer(view, number, colour):
    node = lay.LayerPropertiesNode()
    node.source = f"{number}/0@1"
    node.fill_color = int(colour[1:], 16)
    node.frame_color = int(colour[1:], 16)
    node.dither_pattern = 0
    node.width = 1
    view.insert_layer(view.end_layers(), node)


def main(boxes_path, out_path):
    die, cells, macros, pins = read_boxes(boxes_path)
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("units")
    dbu = layout.dbu

    # CELLS BY UNIT
    layers = {key: layout.layer(number, 0) for number, (key, _, _) in enumerate(UNITS, 1)}
    for key, layer in layers.items():
        region = db.Region()
        for box in cells.get(key, []):
            region.insert(box.to_itype(dbu))
        top.shapes(layer).insert(region.merged())

    # MACROS AND OUTLINE
    # Outlines are drawn as thin frames, so the cells under a macro's edge
    # stay visible.
    frame_layer = layout.layer(50, 0)
    edge = 0.4
    for box in macros + [die]:
        outer = db.Region(box.to_itype(dbu))
        inner = db.Region(box.enlarged(-edge, -edge).to_itype(dbu))
        top.shapes(frame_layer).insert(outer - inner)

    # SOUTH PIN GROUPS
    # A bar under the die for each stream's pins, with the stream's name.
    text_layer = layout.layer(51, 0)
    generator = db.TextGenerator.default_generator()
    for stream, boxes in pins.items():
        west = min(box.left for box in boxes) + 0.8
        east = max(box.right for box in boxes) - 0.8
        top.shapes(frame_layer).insert(db.DBox(west, die.bottom - 2.2, east, die.bottom - 1.4).to_itype(dbu))
        text = generator.text(stream, dbu, 3.6)
        width = text.bbox().width() * dbu
        top.shapes(text_layer).insert(text.moved(
            db.Vector(int(((west + east) / 2 - width / 2) / dbu), int((die.bottom - 7.0) / dbu))))

    # LEGEND
    row = 7.0
    left = die.right + 6.0
    top_y = die.top - 4.0
    right = left
    legend = [(key, label) for key, label, _ in UNITS if key in cells]
    for index, (key, label) in enumerate(legend):
        y = top_y - index * row
        swatch = db.DBox(left, y - 4.0, left + 5.0, y)
        top.shapes(layers[key]).insert(swatch)
        text = generator.text(f"{label} ({len(cells[key])})", dbu, 3.6).moved(
            db.Vector(int((left + 7.0) / dbu), int((y - 3.8) / dbu)))
        top.shapes(text_layer).insert(text)
        right = max(right, text.bbox().right * dbu)
    y = top_y - len(legend) * row
    top.shapes(frame_layer).insert(
        db.Region(db.DBox(left, y - 4.0, left + 5.0, y).to_itype(dbu))
        - db.Region(db.DBox(left + edge, y - 4.0 + edge, left + 5.0 - edge, y - edge).to_itype(dbu)))
    text = generator.text("SRAM macros and die outline", dbu, 3.6).moved(
        db.Vector(int((left + 7.0) / dbu), int((y - 3.8) / dbu)))
    top.shapes(text_layer).insert(text)
    right = max(right, text.bbox().right * dbu)

    # VIEW
    view = lay.LayoutView()
    view.show_layout(layout, False)
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    for number, (_, _, colour) in enumerate(UNITS, 1):
        add_layer(view, number, colour)
    add_layer(view, 50, "#000000")
    add_layer(view, 51, "#000000")
    view.max_hier()

    # The image is widened to the longest legend line to keep every label whole.
    target = db.DBox(die.left - 2.0, die.bottom - 9.0, right + 3.0, die.top + 2.0)
    height = int(WIDTH_PX * target.height() / target.width())
    view.save_image_with_options(out_path, WIDTH_PX, height, 0, 1, 0, target, False)


if __name__ == "__main__":
    if len(sys.argv) != 3:
        sys.exit("usage: unit_picture.py BOXES PNG")
    main(sys.argv[1], sys.argv[2])
