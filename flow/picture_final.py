# ============================================================================
# picture_final.py
# Layout picture of the routed top from its GDS
# ============================================================================
# Run by 'make picture-final' inside KLayout:
#   klayout -zz -rd gds=GDS -rd png=PNG -rd sram_lef=LEF -r flow/picture_final.py
# Every net's name is read from the GDS shape properties that the stream-out
# writes, and VDD and VSS shapes are drawn as power.

import re
import pya

# ---------------------------------------------------------------- layout
layout = pya.Layout()
layout.read(gds)
top = layout.top_cell()
die = top.dbbox()

metal = {name: layout.find_layer(number, 0) for name, number in
         (("M2", 20), ("M3", 30), ("M4", 40), ("M5", 50), ("M6", 60), ("M7", 70))}
outline = layout.find_layer(235, 0)

shown = {name: layout.layer(1000 + number, 0) for number, name in enumerate(
    ["die", "partition", "partition_wire", "sram", "top_wire", "lane", "power", "label"])}

def is_power(shape):
    return shape.property(1) in ("VDD", "VSS")

# ---------------------------------------------------------------- partitions
# A partition is a child of the top that carries its own outline.
partitions = set()
for instance in top.each_inst():
    cell = layout.cell(instance.cell_index)
    if not cell.shapes(outline).is_empty():
        partitions.add(cell.cell_index())

for index in partitions:
    cell = layout.cell(index)
    cell.shapes(shown["partition"]).insert(cell.shapes(outline))
    for name in ("M2", "M3", "M4", "M5", "M6"):
        for shape in cell.shapes(metal[name]).each():
            if not is_power(shape):
                cell.shapes(shown["partition_wire"]).insert(shape)

# ---------------------------------------------------------------- SRAMs
# The SRAM abstract has no layout, so its empty cell gets the LEF outline.
with open(sram_lef) as handle:
    text = handle.read()
for name, width, height in re.findall(
        r"^MACRO\s+(\S+).*?^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.M | re.S):
    if layout.has_cell(name):
        sram = layout.cell(layout.cell_by_name(name))
        sram.shapes(shown["sram"]).insert(pya.DBox(0, 0, float(width), float(height)))

# ---------------------------------------------------------------- top routing
# A pass-through lane is the one M7 wire of its net from station to station,
# so it is told from other M7 wires by its length.
top.shapes(shown["die"]).insert(top.shapes(outline))
for name in ("M2", "M3", "M4", "M5", "M6", "M7"):
    for shape in top.shapes(metal[name]).each():
        if is_power(shape):
            if name == "M7":
                top.shapes(shown["power"]).insert(shape)
        elif name == "M7" and shape.dbbox().height() > die.height() / 2:
            top.shapes(shown["lane"]).insert(shape)
        else:
            top.shapes(shown["top_wire"]).insert(shape)

# ---------------------------------------------------------------- legend
legend = [
    (["partition", "partition_wire"], "partition"),
    (["sram"],                        "SRAM"),
    (["lane"],                        "M7 pass-through lanes"),
    (["top_wire"],                    "top routing, M2 to M7"),
    (["power"],                       "M7 power"),
]
font = pya.TextGenerator.default_generator()
x = die.left
y = die.bottom - 14
for names, words in legend:
    for name in names:
        top.shapes(shown[name]).insert(pya.DBox(x, y, x + 8, y + 8))
    text = font.text(words, layout.dbu, 5.5 / font.dheight()).moved(
        pya.Vector(round((x + 11) / layout.dbu), round((y + 1.2) / layout.dbu)))
    top.shapes(shown["label"]).insert(text)
    x = text.bbox().right * layout.dbu + 10

# ---------------------------------------------------------------- drawing
view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
index = view.show_layout(layout, False)
view.clear_layers()

# Lanes are drawn as every third pixel column, so that the SRAMs under them
# stay visible.
stripes = view.add_stipple("stripes", [0b100] * 3, 3)

# Drawn in list order, the last on top
styles = [
    # layer            fill      frame     pattern  width
    ("partition",      0xeef1f6, 0xeef1f6, 0,       0),
    ("partition_wire", 0xd9dfe9, 0xd9dfe9, 0,       0),
    ("sram",           0x9c2f1f, 0x9c2f1f, 0,       0),
    ("power",          0xbdbdbd, 0xbdbdbd, 0,       0),
    ("top_wire",       0x2f8f3f, 0x2f8f3f, 0,       0),
    ("lane",           0x1f5fbf, 0x1f5fbf, stripes, 0),
    ("partition",      0xffffff, 0x111111, 1,       2),
    ("die",            0xffffff, 0x555555, 1,       1),
    ("label",          0x202020, 0x202020, 0,       0),
]
for name, fill, frame, pattern, line in styles:
    properties = pya.LayerPropertiesNode()
    properties.source = "%d/0@%d" % (layout.get_info(shown[name]).layer, index + 1)
    properties.fill_color = fill
    properties.frame_color = frame
    properties.dither_pattern = pattern
    properties.width = line
    view.insert_layer(view.end_layers(), properties)

view.max_hier()
frame = pya.DBox(die.left - 4, die.bottom - 18, die.right + 4, die.top + 4)
view.save_image_with_options(png, 900, 600, 0, 2, 0, frame, False)
