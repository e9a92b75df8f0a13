# Floorplan picture from the boxes of flow/floorplan_image.tcl, with a legend
# under the die
import ast
import pya

# The unit colors are read from flow/image.py, so the placement picture and
# this one cannot drift apart. That file is hashed by the placement stage and
# stays as it is.
with open("flow/image.py") as source:
    for statement in ast.parse(source.read()).body:
        if isinstance(statement, ast.Assign) and getattr(statement.targets[0], "id", "") == "colors":
            colors = ast.literal_eval(statement.value)

labels = [
    ("lane_even", "even lanes"), ("lane_odd", "odd lanes"), ("deskew", "deskew"), ("pclk_core", "pclk core"),
    ("sequencer", "sequencer"), ("condition", "condition"), ("results", "results"), ("regport", "register port"),
    ("clocks", "clocks"), ("other", "buffers"), ("macro", "SRAM"), ("band", "M7 band"),
]

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("snipe_ltssm")
names = list(colors) + ["outline", "text"]
layers = {name: layout.layer(index + 1, 0) for index, name in enumerate(names)}

# Abutting cells of one unit are merged into one shape. Drawn one by one, each
# cell's frame widened it by a pixel and the later units covered the earlier.
die = None
regions = {}
with open(boxes) as lines:
    for line in lines:
        group, x0, y0, x1, y1 = line.split()
        box = pya.Box(int(x0), int(y0), int(x1), int(y1))
        if group == "die":
            die = box
        else:
            regions.setdefault(group, pya.Region()).insert(box)
top.shapes(layers["outline"]).insert(die)
for group, region in regions.items():
    top.shapes(layers[group]).insert(region.merged())

# Legend
# Two rows of swatches under the die, in layout units, so they scale with the picture
swatch = 3000
step = die.width() // 6
for index, (name, text) in enumerate(labels):
    x = die.left + (index % 6) * step
    y = die.bottom - 7000 - (index // 6) * 5000
    top.shapes(layers[name]).insert(pya.Box(x, y, x + swatch, y + swatch))
    label = pya.Text(text, pya.Trans(x + swatch + 1200, y + swatch // 2))
    label.valign = pya.VAlign.VAlignCenter
    top.shapes(layers["text"]).insert(label)

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
# Font 2 is a vector font, so the labels scale with the layout.
view.set_config("text-font", "2")
view.set_config("default-text-size", "3.0")
view.set_config("apply-text-trans", "true")
view.set_config("text-color", "#202020")
view.show_layout(layout, False)
view.clear_layers()

# Layers
# KLayout paints the last entry of the list on top. The buffers go above the
# units, since most of them are a pixel or two wide and vanished under the
# frames of their neighbors. The bands come last, as a sparse hatch with a
# frame, so the cells under them stay readable.
order = ["lane_even", "lane_odd", "deskew", "pclk_core", "sequencer", "condition", "results", "regport",
         "clocks", "other", "macro", "text", "outline", "band"]
for name in order:
    node = pya.LayerPropertiesNode()
    node.source = "%d/0" % (layers[name] + 1)
    node.source_layer_index = layers[name]
    if name == "band":
        node.fill_color = 0x303030
        node.frame_color = 0x303030
        node.dither_pattern = 11
    elif name == "outline":
        node.frame_color = 0x000000
        node.dither_pattern = 1
        node.width = 2
    elif name == "text":
        # A white frame hides the text origin marks.
        node.frame_color = 0xFFFFFF
    else:
        node.fill_color = colors[name]
        node.frame_color = colors[name]
        node.dither_pattern = 0
    view.insert_layer(view.end_layers(), node)
view.max_hier()

margin = 1500
area = pya.DBox((die.left - margin) * 0.001, (die.bottom - 15500) * 0.001, (die.right + margin) * 0.001,
                (die.top + margin) * 0.001)
width = 1200
view.save_image_with_options(png, width, round(width * area.height() / area.width()), 0, 1, 0, area, False)
