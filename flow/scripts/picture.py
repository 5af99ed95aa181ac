"""Genkwa-ITP layout pictures."""

import sys

import numpy
from klayout import db, lay

COLORS = {
    "die": 0x404040,
    "core": 0x808080,
    "blockage": 0x303060,
    "macro": 0x6a8f3a,
    "u_lookup_port": 0x3a7bd5,
    "u_bank": 0xd55e00,
    "u_resolve_queue": 0xcc79a7,
    "u_fill_stage": 0xf0e442,
    "u_ahb_regs": 0x009e73,
    "u_events": 0x56b4e9,
    "spare": 0xffffff,
    "top": 0xa0a0a0,
    "pin": 0xff3030,
    "a1_extended": 0x00ffff,
    "a1_created": 0xffff00,
    "a1_spare": 0xff00ff,
}
FRAMED = {"die", "core", "blockage"}
WIDTH = 1600


def read_shapes(path):
    shapes = []
    with open(path) as lines:
        for line in lines:
            name, *box = line.split()
            shapes.append((name, [float(value) for value in box]))
    return shapes


def render(layout, top, colors, path, die):
    view = lay.LayoutView()
    view.show_layout(layout, False)
    view.clear_layers()
    for layer_index, (name, color, framed) in colors.items():
        info = layout.get_info(layer_index)
        props = lay.LayerPropertiesNode()
        props.source = f"{info.layer}/{info.datatype}@1"
        props.fill_color = color
        props.frame_color = color
        props.dither_pattern = 1 if framed else 0
        props.width = 1
        props.name = name
        view.insert_layer(view.end_layers(), props)
    view.max_hier()
    view.set_config("background-color", "#000000")
    view.set_config("grid-visible", "false")
    view.zoom_box(db.DBox(die[0] - 2, die[1] - 2, die[2] + 2, die[3] + 2))
    height = int(WIDTH * (die[3] - die[1] + 4) / (die[2] - die[0] + 4))
    view.save_image(path, WIDTH, height)
    print(f"picture: wrote {path}")


def main():
    shapes_path, stem = sys.argv[1], sys.argv[2]
    shapes = read_shapes(shapes_path)
    die = next(box for name, box in shapes if name == "die")

    # Cells coloured by the module that holds them
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("genkwa_itp")
    colors = {}
    order = ["die", "core", "blockage"] + [name for name in COLORS if name not in ("die", "core", "blockage")]
    indexes = {}
    for name in order:
        indexes[name] = layout.layer(len(indexes) + 1, 0)
        colors[indexes[name]] = (name, COLORS[name], name in FRAMED)
    for name, box in shapes:
        layer = indexes.get(name, indexes["top"])
        top.shapes(layer).insert(db.DBox(*box))
    render(layout, top, colors, f"{stem}.png", die)

    # Placement density in 5 um bins, from the cells over the free rows
    step = 5.0
    columns = int(numpy.ceil((die[2] - die[0]) / step))
    rows = int(numpy.ceil((die[3] - die[1]) / step))
    area = numpy.zeros((columns, rows))
    for name, box in shapes:
        if name in ("die", "core", "blockage", "macro", "pin") or name.startswith("a1_"):
            continue
        column = min(int((0.5 * (box[0] + box[2]) - die[0]) / step), columns - 1)
        row = min(int((0.5 * (box[1] + box[3]) - die[1]) / step), rows - 1)
        area[column, row] += (box[2] - box[0]) * (box[3] - box[1])
    density = area / (step * step)
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("density")
    colors = {}
    levels = 10
    for level in range(levels):
        index = layout.layer(100 + level, 0)
        shade = level / (levels - 1)
        color = (int(255 * shade) << 16) | (int(255 * (1 - abs(2 * shade - 1))) << 8) | int(255 * (1 - shade))
        colors[index] = (f"{10 * level}%", color, False)
        for column, row in zip(*numpy.nonzero(numpy.minimum((density * levels).astype(int), levels - 1) == level)):
            if area[column, row] == 0:
                continue
            x = die[0] + column * step
            y = die[1] + row * step
            top.shapes(index).insert(db.DBox(x, y, x + step, y + step))
    macro_layer = layout.layer(200, 0)
    colors[macro_layer] = ("macro", COLORS["macro"], True)
    for name, box in shapes:
        if name == "macro":
            top.shapes(macro_layer).insert(db.DBox(*box))
    render(layout, top, colors, f"{stem}_density.png", die)
    print(f"picture: densest 5 um bin {density.max():.2f}")


if __name__ == "__main__":
    main()
