# ----------------------------------------------------------------------------
# guide_usage.py : gcells whose route guides exceed the tracks
# ----------------------------------------------------------------------------

import sys
from collections import Counter

import odb

if len(sys.argv) not in (8, 9):
    print("guide_usage: usage: guide_usage.py DB X0 Y0 X1 Y1 LAYERS(comma) LABEL [MAP.tsv]")
    sys.exit(1)

path, label = sys.argv[1], sys.argv[7]
db = odb.dbDatabase.create()
odb.read_db(db, path)
block = db.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()
x0, y0, x1, y1 = (round(float(value) * dbu) for value in sys.argv[2:6])
layers = sys.argv[6].split(",")

grid = block.getGCellGrid()
if grid is None:
    print(f"guide_usage: {path} has no gcell grid")
    sys.exit(1)
xs = sorted(grid.getGridX())
ys = sorted(grid.getGridY())
if len(xs) < 2 or len(ys) < 2:
    print(f"guide_usage: {path} has an empty gcell grid")
    sys.exit(1)
step_x = xs[1] - xs[0]
step_y = ys[1] - ys[0]


def cells(box):
    first_x = max((box.xMin() - xs[0]) // step_x, 0)
    last_x = (box.xMax() - 1 - xs[0]) // step_x
    first_y = max((box.yMin() - ys[0]) // step_y, 0)
    last_y = (box.yMax() - 1 - ys[0]) // step_y
    for gx in range(first_x, last_x + 1):
        for gy in range(first_y, last_y + 1):
            yield gx, gy


# Tracks of each layer's preferred direction within one gcell
tracks = {}
tech = db.getTech()
for name in layers:
    layer = tech.findLayer(name)
    if layer is None:
        print(f"guide_usage: no layer {name}")
        sys.exit(1)
    track_grid = block.findTrackGrid(layer)
    if track_grid is None:
        print(f"guide_usage: no tracks on {name}")
        sys.exit(1)
    horizontal = layer.getDirection() == "HORIZONTAL"
    lines = track_grid.getGridY() if horizontal else track_grid.getGridX()
    span = step_y if horizontal else step_x
    tracks[name] = round(len(lines) * span / ((block.getDieArea().dy() if horizontal else block.getDieArea().dx()) or 1))

usage = {name: Counter() for name in layers}
guided = 0
for net in block.getNets():
    guides = net.getGuides()
    if not guides:
        continue
    guided += 1
    seen = {name: set() for name in layers}
    for guide in guides:
        name = guide.getLayer().getName()
        if name in seen:
            seen[name].update(cells(guide.getBox()))
    for name in layers:
        usage[name].update(seen[name])

if guided == 0:
    print(f"guide_usage: {path} has no route guides")
    sys.exit(1)

inside = set()
for gx in range(len(xs)):
    for gy in range(len(ys)):
        cx = xs[0] + gx * step_x + step_x // 2
        cy = ys[0] + gy * step_y + step_y // 2
        if x0 <= cx < x1 and y0 <= cy < y1:
            inside.add((gx, gy))

for name in layers:
    over = sum(1 for cell in inside if usage[name][cell] > tracks[name])
    print(f"guide_usage: {label} {name} {over} of {len(inside)} gcells over {tracks[name]} tracks, "
          f"mean {sum(usage[name][cell] for cell in inside) / max(len(inside), 1):.1f} nets")

# Map of the whole die, per 5 um tile: the share of gcells over their tracks
# on each layer, for scripts/map_image.py
if len(sys.argv) == 9:
    tile = 5.0
    counts = {}
    for gx in range(len(xs)):
        for gy in range(len(ys)):
            key = (int((xs[0] + gx * step_x) / dbu // tile), int((ys[0] + gy * step_y) / dbu // tile))
            entry = counts.setdefault(key, [0] + [0] * len(layers))
            entry[0] += 1
            for index, name in enumerate(layers):
                entry[index + 1] += usage[name][(gx, gy)] > tracks[name]
    with open(sys.argv[8], "w") as out:
        out.write("x_um\ty_um\t" + "\t".join(f"over_{name.lower()}" for name in layers) + "\n")
        for (tx, ty), entry in sorted(counts.items()):
            shares = "\t".join(f"{over / entry[0]:.3f}" for over in entry[1:])
            out.write(f"{tx * tile:.1f}\t{ty * tile:.1f}\t{shares}\n")
    print(f"guide_usage: wrote {sys.argv[8]}")
