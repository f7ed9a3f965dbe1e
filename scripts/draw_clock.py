"""Draw the shapes from scripts/clock_shapes.tcl: klayout -zz -r scripts/draw_clock.py -rd shapes=IN -rd png_file=OUT."""
import pya

layout = pya.Layout()
layout.dbu = 0.01
top = layout.create_cell("e5_acq")

# Later entries are drawn over earlier ones
styles = {
    "die": (0, "#000000", "#ffffff", 1),
    "macro": (1, "#b03030", "#f2dede", 1),
    "leaf": (2, "#8cc4ec", "#8cc4ec", 0),
    "sink": (3, "#707070", "#707070", 0),
    "trunk": (4, "#1f3c8c", "#1f3c8c", 0),
    "root": (5, "#f08000", "#f08000", 0),
    "buffer": (6, "#202020", "#202020", 0),
    "text": (7, "#000000", "#000000", 0),
}
layers = {kind: layout.layer(number, 0) for kind, (number, _, _, _) in styles.items()}


def add_text(string, x, y, size):
    text = pya.DText(string, x, y)
    text.size = size
    text.font = 2
    top.shapes(layers["text"]).insert(text)


def add_line(kind, x0, y0, x1, y1):
    top.shapes(layers[kind]).insert(pya.DPath([pya.DPoint(x0, y0), pya.DPoint(x1, y1)], line_width))


# Lines are 2 um wide and cells at least 6 um square, so both show at about 1 um per pixel.
line_width = 2.0
cell_size = 6.0
label_size = 14.0
title = ""
region = None
count = 0
with open(shapes) as lines:
    for line in lines:
        kind, _, rest = line.strip().partition(" ")
        # OpenROAD's banner and log lines share the file when it is written through stdout
        if kind == "title":
            title = rest
            continue
        if kind not in styles and kind != "region":
            continue
        fields = rest.split()
        values = [float(value) for value in fields[:4]]
        if kind == "region":
            region = pya.DBox(*values)
        elif kind == "sink":
            x, y = values
            top.shapes(layers[kind]).insert(pya.DBox(x - 1.5, y - 1.5, x + 1.5, y + 1.5))
        elif kind in ("leaf", "trunk", "root"):
            add_line(kind, *values)
        elif kind == "buffer":
            center = pya.DBox(*values).center()
            width = max(values[2] - values[0], cell_size) / 2
            height = max(values[3] - values[1], cell_size) / 2
            top.shapes(layers[kind]).insert(pya.DBox(center.x - width, center.y - height,
                                                     center.x + width, center.y + height))
        else:
            top.shapes(layers[kind]).insert(pya.DBox(*values))
            if kind == "macro" and len(fields) > 4:
                add_text(fields[4], values[0] + 6, values[3] - label_size - 6, label_size)
        count += 1
if region is None or count == 0:
    raise RuntimeError(f"no region or no shapes in {shapes}")

# Title and key in a band above the region
band = 60.0
row = region.top + band * 0.55
add_text(title, region.left + 10, row, 20.0)
key_x = region.left + 10
key_y = region.top + band * 0.15
for kind in ("root", "trunk", "leaf"):
    add_line(kind, key_x, key_y + 6, key_x + 40, key_y + 6)
    add_text(kind, key_x + 48, key_y, label_size)
    key_x += 130
top.shapes(layers["buffer"]).insert(pya.DBox(key_x, key_y + 3, key_x + 12, key_y + 9))
add_text("tree cell", key_x + 20, key_y, label_size)
key_x += 150
top.shapes(layers["sink"]).insert(pya.DBox(key_x + 4.5, key_y + 4.5, key_x + 7.5, key_y + 7.5))
add_text("register clock pin", key_x + 20, key_y, label_size)

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.show_layout(layout, True)
view.clear_layers()
for kind, (number, frame, fill, width) in styles.items():
    props = pya.LayerPropertiesNode()
    props.source = f"{number}/0"
    props.frame_color = int(frame[1:], 16)
    props.fill_color = int(fill[1:], 16)
    props.dither_pattern = 0
    props.width = 2 if width else 0
    view.insert_layer(view.end_layers(), props)
view.max_hier()
frame = pya.DBox(region.left, region.bottom, region.right, region.top + band)
view.zoom_box(frame)
picture_width = 1000
view.save_image(png_file, picture_width, round(picture_width * frame.height() / frame.width()))
