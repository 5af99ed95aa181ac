"""Genkwa-ITP GDS with one M1 shape moved"""

import sys

import klayout.db as db

STEP_NM = 36

if len(sys.argv) != 3:
    sys.exit("usage: make_bad_gds.py IN.gds OUT.gds")
source, target = sys.argv[1:]
layout = db.Layout(True)
layout.read(source)
top = layout.top_cell()
m1 = layout.find_layer(19, 0)
if m1 is None:
    sys.exit(f"make_bad_gds: {source} has no M1 (19/0)")
step = round(STEP_NM / 1000 / layout.dbu)


def neighbours(shape, window):
    region = db.Region()
    shapes = top.begin_shapes_rec_touching(m1, window)
    while not shapes.at_end():
        if shapes.shape() != shape and shapes.shape().polygon is not None:
            region.insert(shapes.shape().polygon.transformed(shapes.trans()))
        shapes.next()
    return region


# Move the smallest M1 shape of the top whose move shows in the merged M1
# A shape lying on a cell's own rail can move without changing the merged layer, so such shapes are passed over.
for shape in sorted(top.shapes(m1).each(), key=lambda shape: shape.bbox().area()):
    window = shape.bbox().enlarged(4 * step, 4 * step)
    others = neighbours(shape, window)
    for move in (db.Trans(step, 0), db.Trans(0, step)):
        change = (others + db.Region(shape.polygon)) ^ (others + db.Region(shape.polygon.transformed(move)))
        if change.is_empty():
            continue
        print(f"make_bad_gds: moved M1 {shape.bbox()} of {top.name} by {move.disp} dbu ({STEP_NM} nm), "
              f"{change.count()} difference polygons, {change.area() * layout.dbu ** 2:.5f} um2")
        top.shapes(m1).transform(shape, move)
        layout.write(target)
        print(f"make_bad_gds: wrote {target}")
        sys.exit(0)
sys.exit("make_bad_gds: no M1 shape of the top changes the merged layer when moved")
