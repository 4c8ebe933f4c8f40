import argparse
import re

import klayout.db as db
import klayout.lay as lay

parser = argparse.ArgumentParser()
parser.add_argument("--boxes", required=True)
parser.add_argument("--first", required=True)
parser.add_argument("--repair", required=True)
parser.add_argument("--title", required=True)
parser.add_argument("--out", required=True)
args = parser.parse_args()

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("congestion")
layers = {}


def layer(name):
    if name not in layers:
        layers[name] = layout.layer(len(layers) + 1, 0, name)
    return layers[name]


def outline(name, x0, y0, x1, y1, width):
    points = [db.Point(x0, y0), db.Point(x1, y0), db.Point(x1, y1), db.Point(x0, y1), db.Point(x0, y0)]
    top.shapes(layer(name)).insert(db.Path(points, width))


# CELL DENSITY
# Cell area in 4 um bins, in four shades.
step = 4000
bins = {}
for line in open(args.boxes):
    kind, x0, y0, x1, y1 = line.split()
    x0, y0, x1, y1 = map(int, (x0, y0, x1, y1))
    if kind == "macro":
        top.shapes(layer("partitions")).insert(db.Box(x0, y0, x1, y1))
    elif kind == "region":
        outline("regions", x0, y0, x1, y1, 300)
    elif kind == "die":
        outline("die", x0, y0, x1, y1, 600)
    else:
        key = ((x0 + x1) // 2 // step, (y0 + y1) // 2 // step)
        bins[key] = bins.get(key, 0) + (x1 - x0) * (y1 - y0)
for (x, y), area in bins.items():
    shade = min(3, int(area / float(step * step) / 0.15))
    top.shapes(layer(f"cell density {shade}")).insert(db.Box(x * step, y * step, (x + 1) * step, (y + 1) * step))

# CONGESTED GCELLS
# A gcell is 0.57 um, so each is drawn 2 um wide to show at the die's scale.
for name, path in (("after repair", args.repair), ("first global route", args.first)):
    text = open(path).read()
    for found in re.findall(r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", text):
        x0, y0, x1, y1 = (float(value) for value in found)
        x, y = int((x0 + x1) * 500), int((y0 + y1) * 500)
        top.shapes(layer(name)).insert(db.Box(x - 1000, y - 1000, x + 1000, y + 1000))
top.shapes(layer("title")).insert(db.Text(args.title, db.Trans(db.Vector(2000, 168500))))

# PICTURE
styles = {
    "cell density 0": "#e8f0e8",
    "cell density 1": "#b0d8b0",
    "cell density 2": "#60b060",
    "cell density 3": "#207020",
    "partitions": "#c0c0c0",
    "regions": "#2060c0",
    "die": "#000000",
    "after repair": "#ff9900",
    "first global route": "#e00000",
    "title": "#000000",
}
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("default-text-size", "4")
view.show_layout(layout, False)
view.clear_layers()
for name, colour in styles.items():
    if name not in layers:
        continue
    props = lay.LayerPropertiesNode()
    props.source = f"{layout.get_info(layers[name]).layer}/0@1"
    props.name = name
    props.fill_color = int(colour[1:], 16)
    props.frame_color = int(colour[1:], 16)
    props.dither_pattern = 1 if name in ("regions", "die") else 0
    view.insert_layer(view.end_layers(), props)
view.max_hier()
view.zoom_box(db.DBox(-5, -5, 337, 175))
view.save_image(args.out, 2000, 1060)
