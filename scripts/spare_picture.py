"""Draw the spare clusters from scripts/spare_distance.tcl: klayout -zz -r scripts/spare_picture.py -rd shapes=IN -rd png_file=OUT."""
import pya

layout = pya.Layout()
layout.dbu = 0.01
top = layout.create_cell("e5_acq")

# Layer, frame, fill, frame width, hollow
styles = {
    "die": (0, "#000000", "#ffffff", 1, True),
    "core": (1, "#808080", "#ffffff", 1, True),
    "cell": (2, "#c9d7e8", "#c9d7e8", 0, False),
    "macro": (3, "#b03030", "#f2dede", 2, False),
    "reach": (4, "#2e8b57", "#2e8b57", 1, True),
    "spare": (5, "#1b5e20", "#1b5e20", 0, False),
    "cluster": (6, "#1b5e20", "#1b5e20", 0, False),
    "broken": (7, "#d00000", "#d00000", 0, False),
    "worst": (8, "#e07000", "#e07000", 2, True),
    "label": (9, "#000000", "#000000", 0, False),
}
layers = {kind: layout.layer(number, 0) for kind, (number, *_) in styles.items()}

limit = 100.0
clusters = 0
broken = 0
worst = None
die = None
with open(shapes) as lines:
    for line in lines:
        kind, *values = line.split()
        if kind == "limit":
            limit = float(values[0])
            continue
        numbers = [float(value) for value in values]
        if kind in ("cluster", "broken"):
            # Each cluster is a dot of 8 um radius at its centroid, with the limit drawn around it.
            x, y = numbers
            dot = pya.DBox(x - 8, y - 8, x + 8, y + 8)
            top.shapes(layers[kind]).insert(pya.DPolygon.ellipse(dot, 24))
            if kind == "cluster":
                clusters += 1
                reach = pya.DBox(x - limit, y - limit, x + limit, y + limit)
                top.shapes(layers["reach"]).insert(pya.DPolygon.ellipse(reach, 96))
            else:
                broken += 1
        elif kind == "worst":
            x, y, distance = numbers
            worst = (x, y, distance)
            ring = pya.DBox(x - 20, y - 20, x + 20, y + 20)
            top.shapes(layers["worst"]).insert(pya.DPolygon.ellipse(ring, 32))
        else:
            box = pya.DBox(*numbers)
            if kind == "die":
                die = box
            top.shapes(layers[kind]).insert(box)

# Caption below the die
caption = f"{clusters} complete spare clusters, {limit:g} um circles around their centroids"
if broken:
    caption += f", {broken} incomplete (red)"
if worst:
    caption += f", largest distance {worst[2]:.1f} um (orange ring)"
if die:
    text = pya.DText(caption, pya.DTrans(die.left, die.bottom - 50))
    top.shapes(layers["label"]).insert(text)

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.show_layout(layout, True)
view.clear_layers()
for kind, (number, frame, fill, width, hollow) in styles.items():
    props = pya.LayerPropertiesNode()
    props.source = f"{number}/0"
    props.frame_color = int(frame[1:], 16)
    props.fill_color = int(fill[1:], 16)
    props.dither_pattern = 1 if hollow else 0
    props.width = width
    view.insert_layer(view.end_layers(), props)
view.max_hier()
view.zoom_box(pya.DBox(die.left - 20, die.bottom - 80, die.right + 20, die.top + 20))
view.save_image(png_file, 1200, 780)
