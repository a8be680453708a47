# Picture of the units' placement from the table of scripts/unit_placement.py
# Usage: klayout -zz -r scripts/unit_picture.py -rd table=UNITS.csv -rd picture=OUT.png [-rd width=1000]
import csv

import pya

COLOURS = {
    "trial 0": "#1f77b4",
    "trial 1": "#2ca02c",
    "trial 2": "#9467bd",
    "trial 3": "#17becf",
    "select": "#d62728",
    "output stage": "#ff7f0e",
    "tx link": "#e377c2",
    "tx FIFO": "#8c564b",
    "rx link": "#bcbd22",
    "rx FIFO": "#7f7f7f",
    "receive stage": "#f7b6d2",
    "pipeline control": "#c49c94",
    "bank control": "#dbdb8d",
    "registers and SPI": "#aec7e8",
    "MBIST": "#98df8a",
    "macro": "#404040",
    "outline": "#000000",
}
width = int(globals().get("width", "1000"))

layout = pya.Layout()
layout.dbu = 0.01
top = layout.create_cell("units")
layers = {}


def layer_of(name):
    if name not in layers:
        layers[name] = layout.layer(len(layers) + 1, 0, name)
    return layers[name]


centres = {}
with open(table) as source:
    for row in csv.reader(source):
        name = row[0]
        x0, y0, x1, y1 = (float(value) for value in row[1:5])
        box = pya.DBox(x0, y0, x1, y1)
        if name in ("die", "core"):
            frame = pya.DPath([pya.DPoint(x0, y0), pya.DPoint(x1, y0), pya.DPoint(x1, y1), pya.DPoint(x0, y1),
                               pya.DPoint(x0, y0)], 4.0)
            top.shapes(layer_of("outline")).insert(frame)
            continue
        key = "macro" if name.startswith("macro ") else name
        top.shapes(layer_of(key)).insert(box)
        if key != "macro":
            sums = centres.setdefault(key, [0.0, 0.0, 0])
            sums[0] += box.center().x
            sums[1] += box.center().y
            sums[2] += 1

# Legend in the die's west margin
die_box = top.dbbox()
row = 0
for name in sorted(centres) + ["macro"]:
    y = die_box.top - 60.0 - 50.0 * row
    top.shapes(layer_of(name)).insert(pya.DBox(die_box.left + 20.0, y - 30.0, die_box.left + 60.0, y + 10.0))
    top.shapes(layer_of("outline")).insert(pya.DText(name, pya.DTrans(pya.DVector(die_box.left + 70.0, y - 25.0))))
    row += 1

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "true")
view.set_config("default-text-size", "30")
index = view.show_layout(layout, False)
for name, layer in layers.items():
    props = pya.LayerPropertiesNode()
    info = layout.get_info(layer)
    props.source = f"{info.layer}/{info.datatype}@{index + 1}"
    colour = int(COLOURS.get(name, "#000000")[1:], 16)
    props.fill_color = colour
    props.frame_color = colour
    props.dither_pattern = 0 if name != "macro" else 1
    props.name = name
    view.insert_layer(view.end_layers(), props)
view.max_hier()
view.zoom_fit()
box = top.dbbox()
height = int(width * box.height() / box.width())
view.save_image(picture, width, height)
print(f"wrote {picture} ({width} x {height})")
print("colours: " + ", ".join(f"{name} {COLOURS.get(name, '#000000')}" for name in layers if name != "outline"))
