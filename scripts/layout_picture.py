# Layout picture from instance boxes

import pya

# klayout -zz -r scripts/layout_picture.py -rd boxes=IN.txt -rd png_file=OUT.png
boxes_file = globals()["boxes"]
png_file = globals()["png_file"]

colors = {
    "die": 0x000000,
    "macro": 0x4060a0,
    "lane": 0xd04040,
    "front": 0xe0a020,
    "header": 0x40a040,
    "payload": 0x20a0c0,
    "other": 0x909090,
}

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("rxtl")
layers = {name: layout.layer(number, 0) for number, name in enumerate(colors)}

# Draw each box on the layer of its group
print(f"layout_picture: reading {boxes_file}")
with open(boxes_file) as handle:
    for line in handle:
        group, *corner = line.split()
        x0, y0, x1, y1 = (float(value) for value in corner)
        box = pya.DBox(x0, y0, x1, y1)
        if group == "die":
            top.shapes(layers[group]).insert(pya.DPath([pya.DPoint(x0, y0), pya.DPoint(x1, y0), pya.DPoint(x1, y1), pya.DPoint(x0, y1), pya.DPoint(x0, y0)], 0.5))
        else:
            top.shapes(layers[group]).insert(box)

# Colour the groups and save
view = pya.LayoutView()
index = view.create_layout(True)
view.cellview(index).layout().assign(layout)
view.cellview(index).cell_name = "rxtl"
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.add_missing_layers()
for group, color in colors.items():
    number = list(colors).index(group)
    for node in view.each_layer():
        if node.source_layer == number:
            node.fill_color = color
            node.frame_color = color
            node.dither_pattern = 0
view.max_hier()
view.zoom_fit()
view.save_image(png_file, 480, 640)
print(f"layout_picture: wrote {png_file}")
