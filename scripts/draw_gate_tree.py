"""Draw the shapes from scripts/gate_tree_shapes.tcl: klayout -zz -r scripts/draw_gate_tree.py -rd shapes=IN -rd png_file=OUT."""
import math

import pya

# Distinct hues, none of them grey, for up to 32 gates
palette = [
    "#e6194b", "#3cb44b", "#4363d8", "#f58231", "#911eb4", "#17becf", "#f032e6", "#9a6324",
    "#800000", "#469990", "#000075", "#808000", "#8fc31f", "#ff1493", "#2e8b57", "#daa520",
    "#6a5acd", "#556b2f", "#1e90ff", "#c71585", "#b8860b", "#4b0082", "#ff8c00", "#8b008b",
    "#a0522d", "#5f9ea0", "#d2691e", "#32cd32", "#b22222", "#7b68ee", "#008b8b", "#bc8f8f",
]
free_color = "#c8c8c8"


def gate_label(name):
    levels = name.replace("\\", "").removesuffix(".u_cell").split(".")
    levels = [level.removeprefix("u_").removeprefix("g_") for level in levels]
    levels[-1] = levels[-1].removesuffix("_gate")
    return ".".join(levels)


# Shapes
title = ""
die = None
macros = []
gates = {}
lines = {}
dots = {}
registers = {}
with open(shapes) as shape_file:
    for line in shape_file:
        kind, *fields = line.split()
        if kind == "title":
            title = line.strip().partition(" ")[2]
        elif kind == "die":
            die = pya.DBox(*(float(value) for value in fields))
        elif kind == "macro":
            macros.append((pya.DBox(*(float(value) for value in fields[:4])), fields[4]))
        elif kind == "gate":
            name, parent, x, y = fields
            gates[name] = {"parent": parent, "at": pya.DPoint(float(x), float(y))}
        elif kind == "line":
            lines.setdefault(fields[0], []).append([float(value) for value in fields[1:]])
        elif kind in ("sink", "macro_pin"):
            dots.setdefault(fields[0], []).append((float(fields[1]), float(fields[2])))
            if kind == "sink":
                registers[fields[0]] = registers.get(fields[0], 0) + 1
        else:
            raise RuntimeError(f"unknown line in {shapes}: {line.strip()}")
if die is None or not gates or "free" not in lines:
    raise RuntimeError(f"no die, no clock gate or no free-running tree in {shapes}")
if len(gates) > len(palette):
    raise RuntimeError(f"{len(gates)} clock gates, but only {len(palette)} colours")

# Colours, far apart where two sub-trees share ground
# Each sub-tree is binned on a 60 um grid, and gates are coloured greedily, the most
# crowded first, each taking the free colour farthest from the colours of its neighbours.
bin_size = 60.0


def bins(owner):
    points = list(dots.get(owner, []))
    for x0, y0, x1, y1 in lines.get(owner, []):
        points += [(x0, y0), (x1, y1)]
    return {(int(x // bin_size) + dx, int(y // bin_size) + dy)
            for x, y in points for dx in (-1, 0, 1) for dy in (-1, 0, 1)}


def rgb(color):
    return [int(color[index:index + 2], 16) for index in (1, 3, 5)]


def color_distance(first, second):
    (r0, g0, b0), (r1, g1, b1) = rgb(first), rgb(second)
    mean = (r0 + r1) / 2
    return math.sqrt((2 + mean / 256) * (r0 - r1) ** 2 + 4 * (g0 - g1) ** 2
                     + (2 + (255 - mean) / 256) * (b0 - b1) ** 2)


areas = {name: bins(name) for name in gates}
shared = {name: {other: len(areas[name] & areas[other]) for other in gates if other != name}
          for name in gates}
colors = {}
for name in sorted(gates, key=lambda name: -sum(shared[name].values())):
    neighbours = [colors[other] for other, count in shared[name].items() if count and other in colors]
    free = [color for color in palette if color not in colors.values()]
    colors[name] = max(free, key=lambda color: min(
        [color_distance(color, used) for used in neighbours] + [color_distance(color, free_color)]))

# Layers, drawn in list order so that later entries cover earlier ones
layout = pya.Layout()
layout.dbu = 0.01
top = layout.create_cell("e5_acq")
styles = []


def add_layer(frame, fill, width=0):
    styles.append((frame, fill, width))
    return layout.layer(len(styles) - 1, 0)


# Large sub-trees go below small ones, so a small tree stays visible where they overlap.
order = sorted(gates, key=lambda name: -len(lines.get(name, [])))
die_layer = add_layer("#000000", "#ffffff", 1)
macro_layer = add_layer("#b03030", "#f6e8e8", 1)
free_layer = add_layer(free_color, free_color)
line_layers = {name: add_layer(colors[name], colors[name]) for name in order}
free_dot_layer = add_layer("#a8a8a8", "#a8a8a8")
dot_layers = {name: add_layer(colors[name], colors[name]) for name in order}
leader_layer = add_layer("#303030", "#303030")
tag_layer = add_layer("#606060", "#ffffff", 1)
marker_layer = add_layer("#000000", "#000000")
fill_layers = {name: add_layer(colors[name], colors[name]) for name in order}
text_layer = add_layer("#000000", "#000000")
macro_text_layer = add_layer("#b03030", "#b03030")

# Lines are 1.6 um wide, about a pixel and a half at 0.8 px/um.
line_width = 1.6
dot_size = 4.0
marker_size = 18.0
label_size = 15.0


def text_box(string, x, y, size):
    return pya.DBox(x, y, x + len(string) * size * 0.82, y + size)


def add_text(layer, string, x, y, size):
    text = pya.DText(string, x, y)
    text.size = size
    text.font = 2
    top.shapes(layer).insert(text)


def add_line(layer, x0, y0, x1, y1, width=line_width):
    top.shapes(layer).insert(pya.DPath([pya.DPoint(x0, y0), pya.DPoint(x1, y1)], width))


def add_square(layer, x, y, size):
    top.shapes(layer).insert(pya.DBox(x - size / 2, y - size / 2, x + size / 2, y + size / 2))


# Die, macros and trees
top.shapes(die_layer).insert(die)
taken = []
for box, unit in macros:
    top.shapes(macro_layer).insert(box)
    add_text(macro_text_layer, unit, box.left + 6, box.top - label_size - 6, label_size)
    taken.append(text_box(unit, box.left + 6, box.top - label_size - 6, label_size))
for values in lines["free"]:
    add_line(free_layer, *values, width=1.2)
for name in order:
    for values in lines.get(name, []):
        add_line(line_layers[name], *values)
for x, y in dots.get("free", []):
    add_square(free_dot_layer, x, y, dot_size)
for name in order:
    for x, y in dots.get(name, []):
        add_square(dot_layers[name], x, y, dot_size)

# Gate markers
for name, gate in gates.items():
    add_square(marker_layer, gate["at"].x, gate["at"].y, marker_size)
    add_square(fill_layers[name], gate["at"].x, gate["at"].y, marker_size - 6)
    taken.append(pya.DBox(gate["at"].x - marker_size / 2, gate["at"].y - marker_size / 2,
                          gate["at"].x + marker_size / 2, gate["at"].y + marker_size / 2))

# Labels, each at the nearest free place on rings around its marker
# A label away from its marker gets a leader line, because up to six gates sit within 70 um
# of each other and their markers overlap.
pad = 4.0
swatch = label_size + 4
for name in sorted(gates, key=lambda name: (gates[name]["at"].x, gates[name]["at"].y)):
    at = gates[name]["at"]
    label = gate_label(name)
    width = swatch + text_box(label, 0, 0, label_size).width()
    height = label_size
    placed = None
    for radius in (16, 40, 70, 100, 140, 180, 230, 290, 360):
        steps = 8 + radius // 10
        for step in range(steps):
            angle = 2 * math.pi * step / steps
            cx = at.x + radius * math.cos(angle)
            cy = at.y + radius * math.sin(angle)
            x = cx if math.cos(angle) > 0.3 else cx - width if math.cos(angle) < -0.3 else cx - width / 2
            y = cy if math.sin(angle) > 0.3 else cy - height if math.sin(angle) < -0.3 else cy - height / 2
            box = pya.DBox(x - pad, y - pad, x + width + pad, y + height + pad)
            if not die.contains(box.p1) or not die.contains(box.p2):
                continue
            if any(box.overlaps(other) for other in taken):
                continue
            placed = (x, y, box)
            break
        if placed:
            break
    if placed is None:
        raise RuntimeError(f"no place for the label of {name}")
    x, y, box = placed
    taken.append(box)
    nearest = pya.DPoint(min(max(at.x, box.left), box.right), min(max(at.y, box.bottom), box.top))
    if nearest.distance(at) > marker_size / 2 + pad + 2:
        add_line(leader_layer, at.x, at.y, nearest.x, nearest.y, 1.2)
    top.shapes(tag_layer).insert(box)
    add_square(marker_layer, x + label_size / 2, y + label_size / 2, label_size)
    add_square(fill_layers[name], x + label_size / 2, y + label_size / 2, label_size - 5)
    add_text(text_layer, label, x + swatch, y, label_size)

# Title above the die, key to its east
title_size = 24.0
add_text(text_layer, f"{title}, clock gates and their sub-trees", die.left, die.top + 24, title_size)

key_size = 16.0
row = 38.0
key_left = die.right + 50
count_right = key_left + 600
y = die.top - key_size


def key_row(text, count=""):
    add_text(text_layer, text, key_left + 60, y, key_size)
    if count:
        add_text(text_layer, count, count_right - text_box(count, 0, 0, key_size).width(), y, key_size)


add_text(text_layer, "clock gate", key_left + 60, y, key_size)
add_text(text_layer, "registers", count_right - text_box("registers", 0, 0, key_size).width(), y, key_size)
y -= row * 1.2


def tree_order(parent, depth):
    for name in sorted(name for name in gates if gates[name]["parent"] == parent):
        yield name, depth
        yield from tree_order(name, depth + 1)


rows = list(tree_order("free", 0))
if len(rows) != len(gates):
    raise RuntimeError(f"{len(gates) - len(rows)} clock gates are not below the clk or pclk tree")
for name, depth in rows:
    middle = y + key_size / 2
    add_line(line_layers[name], key_left, middle, key_left + 44, middle, 3.0)
    add_square(marker_layer, key_left + 22, middle, marker_size)
    add_square(fill_layers[name], key_left + 22, middle, marker_size - 6)
    key_row("  " * depth + name.replace("\\", "").removesuffix(".u_cell"), f"{registers.get(name, 0)}")
    y -= row

y -= row * 0.4
middle = y + key_size / 2
add_line(free_layer, key_left, middle, key_left + 44, middle, 3.0)
add_square(free_dot_layer, key_left + 22, middle, 8.0)
key_row("clk and pclk, free-running", f"{registers.get('free', 0)}")
y -= row
top.shapes(macro_layer).insert(pya.DBox(key_left + 6, y, key_left + 38, y + key_size))
key_row("SRAM macro")
y -= row
add_square(dot_layers[order[0]], key_left + 22, y + key_size / 2, 8.0)
key_row("register clock pin, in its gate's colour")

# View
view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-lazy-rendering", "false")
view.show_layout(layout, True)
view.clear_layers()
for number, (frame, fill, width) in enumerate(styles):
    props = pya.LayerPropertiesNode()
    props.source = f"{number}/0"
    props.frame_color = int(frame[1:], 16)
    props.fill_color = int(fill[1:], 16)
    props.dither_pattern = 0
    props.width = width
    view.insert_layer(view.end_layers(), props)
view.max_hier()
frame = pya.DBox(die.left - 20, die.bottom - 20, count_right + 20, die.top + 70)
view.zoom_box(frame)
picture_width = 2400
view.save_image(png_file, picture_width, round(picture_width * frame.height() / frame.width()))
