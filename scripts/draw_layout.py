"""Draw the shapes from scripts/layout_shapes.tcl: klayout -zz -r scripts/draw_layout.py -rd shapes=IN -rd png_file=OUT."""
import pya

layout = pya.Layout()
layout.dbu = 0.01
top = layout.create_cell("e5_acq")
styles = {
    "die": (0, "#000000", "#ffffff", 0),
    "cell": (1, "#3f7fbf", "#3f7fbf", 0),
    "macro": (2, "#b03030", "#f2dede", 1),
    "pin": (3, "#e07000", "#e07000", 0),
}
layers = {kind: layout.layer(number, 0) for kind, (number, _, _, _) in styles.items()}

with open(shapes) as lines:
    for line in lines:
        kind, *values = line.split()
        x0, y0, x1, y1 = (float(value) for value in values)
        if kind == "pin":
            # Pins are a few tenths of a micron, so each is drawn 12 um wide to stay visible.
            cx, cy = (x0 + x1) / 2, (y0 + y1) / 2
            x0, y0, x1, y1 = cx - 6, cy - 6, cx + 6, cy + 6
        top.shapes(layers[kind]).insert(pya.DBox(x0, y0, x1, y1))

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
view.zoom_fit()
view.save_image(png_file, 900, 580)
