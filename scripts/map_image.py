# ----------------------------------------------------------------------------
# map_image.py : PNG of a tiled map, one colour per band of values
# ----------------------------------------------------------------------------

# Run with the klayout module:
#   $PYTHON_EXE scripts/map_image.py MAP.tsv COLUMN TILE_UM EDGES OUT.png WIDTH
#
# MAP.tsv has the columns x_um and y_um (a tile's lower left corner) and
# COLUMN, as scripts/wire_map.py writes them. EDGES is a comma list of band
# edges, e.g. 0.2,0.4,0.6,0.8: the tiles below the first edge are white, and
# each band above takes the next colour from pale yellow to dark red. The
# band counts are printed, and a map without a tile fails.

import sys

import klayout.db as db
import klayout.lay as lay

map_path, column, tile_um, edges_text, out_path, width = sys.argv[1:7]
tile_um = float(tile_um)
edges = [float(edge) for edge in edges_text.split(",")]
COLOURS = [0xfff5b0, 0xfed976, 0xfd8d3c, 0xe31a1c, 0x800026, 0x400013]
if len(edges) > len(COLOURS):
    sys.exit("map_image: at most %d band edges" % len(COLOURS))

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("map")
bands = [layout.layer(index + 10, 0) for index in range(len(edges))]
outline = layout.layer(1, 0)
counts = [0] * (len(edges) + 1)

header = None
box = None
with open(map_path) as handle:
    for line in handle:
        if line.startswith("#"):
            continue
        fields = line.rstrip("\n").split("\t")
        if header is None:
            header = fields
            if column not in header:
                sys.exit(f"map_image: no column {column} in {map_path}")
            continue
        row = dict(zip(header, fields))
        x, y, value = float(row["x_um"]), float(row["y_um"]), float(row[column])
        tile = db.DBox(x, y, x + tile_um, y + tile_um)
        box = tile if box is None else box + tile
        band = sum(1 for edge in edges if value >= edge)
        counts[band] += 1
        if band:
            top.shapes(bands[band - 1]).insert(tile)

if box is None:
    sys.exit(f"map_image: no tile in {map_path}")
top.shapes(outline).insert(box)

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.create_layout(False)
view.active_cellview().layout().assign(layout)
view.active_cellview().cell_name = "map"


def show(layer_index, colour, pattern):
    properties = lay.LayerPropertiesNode()
    properties.source = f"{layout.get_info(layer_index).layer}/0@1"
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = pattern
    view.insert_layer(view.end_layers(), properties)


show(outline, 0x000000, 1)
for index, layer_index in enumerate(bands):
    show(layer_index, COLOURS[index], 0)
view.max_hier()
view.zoom_fit()
ratio = box.height() / box.width()
view.save_image(out_path, int(width), int(int(width) * ratio))

labels = [f"below {edges[0]}"] + [f"{edges[i]} to {edges[i + 1]}" for i in range(len(edges) - 1)] + [f"{edges[-1]} and above"]
for label, count in zip(labels, counts):
    print(f"map_image: {column} {label}: {count} tiles")
