# ============================================================================
# picture.py
# Layout picture of the placed top level
# ============================================================================
# Run by 'make picture' inside KLayout (klayout -zz -r). Reads the box dumps
# of flow/picture.tcl and draws partitions, SRAMs and cells.

import os
import pya

dump_dir = os.environ["DUMP_DIR"]
output   = os.environ["OUTPUT"]

# ---------------------------------------------------------------- dumps
def read_dump(level):
    boxes = []
    with open(os.path.join(dump_dir, level + ".txt")) as handle:
        for line in handle:
            kind, name, x1, y1, x2, y2 = line.split()
            boxes.append((kind, name, float(x1), float(y1), float(x2), float(y2)))
    return boxes

top = read_dump("tme_top")
partitions = {level: read_dump(level) for level in ("tme_slice", "tme_entry")}

layout = pya.Layout()
layout.dbu = 0.001
cell = layout.create_cell("tme_top")
layers = {name: layout.layer(number, 0) for number, name in enumerate(
    ["die", "partition", "sram", "top_cell", "partition_cell"])}

def add_box(layer, x1, y1, x2, y2):
    cell.shapes(layers[layer]).insert(pya.DBox(x1, y1, x2, y2))

# ---------------------------------------------------------------- transform of a partition
# Maps a box inside a partition to the top, by the instance's orientation.
def place(box, width, height, orient, x0, y0):
    x1, y1, x2, y2 = box
    if orient in ("MY", "R180"):
        x1, x2 = width - x2, width - x1
    if orient in ("MX", "R180"):
        y1, y2 = height - y2, height - y1
    return x1 + x0, y1 + y0, x2 + x0, y2 + y0

for kind, name, x1, y1, x2, y2 in top:
    if kind == "die":
        add_box("die", x1, y1, x2, y2)
    elif kind == "cell":
        add_box("top_cell", x1, y1, x2, y2)
    elif kind == "block":
        instance, master, orient = name.split(":")
        add_box("partition", x1, y1, x2, y2)
        inner = partitions.get(master)
        if inner is None:
            continue
        die = [entry for entry in inner if entry[0] == "die"][0]
        width = die[4] - die[2]
        height = die[5] - die[3]
        for inner_kind, inner_name, a1, b1, a2, b2 in inner:
            if inner_kind == "die":
                continue
            layer = "sram" if inner_kind == "block" else "partition_cell"
            add_box(layer, *place((a1, b1, a2, b2), width, height, orient, x1, y1))

# ---------------------------------------------------------------- drawing
view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
index = view.show_layout(layout, False)
colours = {
    "die":            (0x000000, 0, 2),
    "partition":      (0x1f4e9c, 0, 2),
    "sram":           (0x9c2f1f, 0, 1),
    "top_cell":       (0x2f8f3f, 0, 1),
    "partition_cell": (0x7fa0d0, 0, 1),
}
view.clear_layers()
for name, (colour, dither, width) in colours.items():
    properties = pya.LayerPropertiesNode()
    properties.source = "%d/0@%d" % (list(layers).index(name), index + 1)
    properties.frame_color = colour
    properties.fill_color = colour
    properties.dither_pattern = dither if name in ("sram", "top_cell", "partition_cell") else 1
    properties.width = width
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_fit()
view.save_image(output, 800, 540)
