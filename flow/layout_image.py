# ----------------------------------------------------------------------------
# layout_image.py : PNG of the placement, coloured by unit
# ----------------------------------------------------------------------------

import sys

import klayout.db as db
import klayout.lay as lay

# unit prefixes of the instance names and their colours
UNITS = [
    ("u_lookup", 0x1f77b4), ("u_lane_arbiter", 0x17becf), ("u_miss_tracker", 0xd62728),
    ("u_hazard", 0xff7f0e), ("reorder", 0x2ca02c), ("u_dedupe", 0x9467bd),
    ("u_emitter", 0x8c564b), ("u_intake", 0xe377c2), ("u_expand", 0xbcbd22),
    ("u_ring_node", 0x7f7f7f), ("u_config_cdc", 0x7f7f7f), ("u_counters", 0x7f7f7f),
]

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("thames_dhr")
layers = {name: layout.layer(index + 10, 0) for index, (name, _) in enumerate(UNITS)}
other = layout.layer(1, 0)
macro = layout.layer(2, 0)
outline = layout.layer(3, 0)
blocked = layout.layer(4, 0)
marked = layout.layer(5, 0)

# An optional list of instance names, such as an ECO's added cells, is drawn
# in black over grey units.
names = set()
if len(sys.argv) > 4:
    with open(sys.argv[4]) as listing:
        names = {line.strip() for line in listing if line.strip()}

with open(sys.argv[1]) as dump:
    for line in dump:
        kind, name, *corners = line.split()
        box = db.DBox(*map(float, corners))
        if kind == "die":
            top.shapes(outline).insert(box)
        elif kind == "blockage":
            top.shapes(blocked).insert(box)
        elif kind == "macro":
            top.shapes(macro).insert(box)
        elif name in names:
            top.shapes(marked).insert(box)
        else:
            unit = next((prefix for prefix, _ in UNITS if name.startswith(prefix)), None)
            top.shapes(layers[unit] if unit else other).insert(box)

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
index = view.create_layout(False)
view.active_cellview().layout().assign(layout)
view.active_cellview().cell_name = "thames_dhr"


def show(layer_index, colour, pattern):
    properties = lay.LayerPropertiesNode()
    properties.source = f"{layout.get_info(layer_index).layer}/0@1"
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = pattern
    view.insert_layer(view.end_layers(), properties)


show(outline, 0x000000, 1)
show(other, 0xcccccc, 0)
for name, colour in UNITS:
    show(layers[name], 0xdddddd if names else colour, 0)
show(marked, 0x000000, 0)
show(macro, 0x404040, 5)
show(blocked, 0x00a000, 2)
view.max_hier()
view.zoom_fit()
view.save_image(sys.argv[2], int(sys.argv[3]), 2 * int(sys.argv[3]))
