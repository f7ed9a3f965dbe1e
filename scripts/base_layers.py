#!/usr/bin/env python3
"""Fail unless two GDS files hold the same base layers, compared flat."""
# A metal-only change may redraw Metal1 and every layer above it. The layers below Metal1
# make the base masks (wells, diffusion, implants, poly and contacts), which are made once and
# kept, so they must come out of the change shape for shape. The kit's layer table
# (sg13g2.lyp) gives every layer's number. Each layer in either file that is not one of the
# back-end layers below is compared, with all its datatypes: the front-end layers by name,
# and marker or boundary layers, and any layer that the table does not know, as well, since
# a moved or resized cell shows there too.
import argparse
import os
import re
import sys
import time

import klayout.db as db

# Front-end layers of SG13G2, in process order up to the contact
FRONT_END = [
    "Substrate", "NWell", "PWell", "nBuLay", "ThickGateOx", "Activ", "GatPoly", "PolyRes",
    "SalBlock", "nSD", "pSD", "Cont",
]

# Layers that every base of this block draws, so an empty one means a GDS without its cells
REQUIRED = ["NWell", "Activ", "GatPoly", "pSD", "Cont"]

# Back-end layers, from Metal1 up, which a metal-only change may redraw
BACK_END = [
    "Metal1", "Via1", "Metal2", "Via2", "Metal3", "Via3", "Metal4", "Via4", "Metal5",
    "MIM", "Vmim", "TopVia1", "TopMetal1", "TopVia2", "TopMetal2", "Passiv",
]


def fail(message):
    print(f"base-layers FAIL: {message}")
    sys.exit(1)


def layer_table(path):
    """Layer name and purpose by (layer, datatype), from the kit's .lyp."""
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        fail(f"cannot read the kit's layer table: {error}")
    table = {}
    for block in re.findall(r"<properties>(.*?)</properties>", text, re.S):
        name = re.search(r"<name>([^<]*)</name>", block)
        source = re.search(r"<source>(\d+)/(\d+)[^<]*</source>", block)
        if name and source:
            table[(int(source.group(1)), int(source.group(2)))] = name.group(1)
    if not table:
        fail(f"no layers read from {path}")
    return table


def read_gds(path):
    if not os.path.isfile(path):
        fail(f"{path} does not exist")
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        fail(f"cannot read {path}: {error}")
    tops = layout.top_cells()
    if len(tops) != 1:
        fail(f"{path} has {len(tops)} top cells, not one")
    return layout


parser = argparse.ArgumentParser()
parser.add_argument("base_gds")
parser.add_argument("new_gds")
parser.add_argument("--lyp", default=os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"),
                                                  "ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp"))
parser.add_argument("--threads", type=int, default=4)
parser.add_argument("--tile_um", type=float, default=100.0)
arguments = parser.parse_args()

table = layer_table(arguments.lyp)
numbers = {}
for (layer, datatype), full_name in table.items():
    numbers.setdefault(full_name.split(".")[0], set()).add(layer)
for name in FRONT_END + BACK_END:
    if name not in numbers:
        fail(f"layer {name} is not in {arguments.lyp}")
if len(set().union(*(numbers[name] for name in FRONT_END)) & set().union(*(numbers[name] for name in BACK_END))):
    fail("a layer number is both front end and back end in the layer table")
back_end = set().union(*(numbers[name] for name in BACK_END))

start = time.time()
base = read_gds(arguments.base_gds)
new = read_gds(arguments.new_gds)
base_top = base.top_cell()
new_top = new.top_cell()
if base_top.name != new_top.name:
    fail(f"top cells differ: {base_top.name} and {new_top.name}")
if abs(base.dbu - new.dbu) > 1e-12:
    fail(f"database units differ: {base.dbu} and {new.dbu}")

# Layers to compare: every one in either file but the back end
pairs = set()
for layout in (base, new):
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.layer not in back_end:
            pairs.add((info.layer, info.datatype))
pairs = sorted(pairs)


def layer_index(layout, pair):
    index = layout.find_layer(*pair)
    if index is None:
        index = layout.layer(*pair)
    return index


for name in REQUIRED:
    drawn = [pair for pair in pairs if table.get(pair) == f"{name}.drawing"]
    if not drawn or base_top.bbox_per_layer(layer_index(base, drawn[0])).empty():
        fail(f"{name} has no shapes in {arguments.base_gds}")

# Flat exclusive-or of each layer, in tiles
class Sum(db.TileOutputReceiver):
    def __init__(self):
        self.value = 0

    def put(self, ix, iy, tile, value, dbu, clip):
        self.value += value


processor = db.TilingProcessor()
processor.threads = max(1, arguments.threads)
processor.tile_size(arguments.tile_um, arguments.tile_um)
processor.dbu = base.dbu
differences = {}
areas = {}
for number, pair in enumerate(pairs):
    processor.input(f"a{number}", base_top.begin_shapes_rec(layer_index(base, pair)))
    processor.input(f"b{number}", new_top.begin_shapes_rec(layer_index(new, pair)))
    differences[pair] = db.Region()
    areas[pair] = (Sum(), Sum())
    processor.output(f"x{number}", differences[pair])
    processor.output(f"p{number}", areas[pair][0])
    processor.output(f"q{number}", areas[pair][1])
    processor.queue(f"_output(x{number}, (a{number} ^ b{number}) & _tile); "
                    f"_output(p{number}, (a{number} & _tile).area); "
                    f"_output(q{number}, (b{number} & _tile).area)")
processor.execute("base layers")

# Labels, which the regions above leave out
def labels(layout, pair):
    texts = db.Texts(layout.top_cell().begin_shapes_rec(layer_index(layout, pair)))
    return sorted((text.string, text.position().x, text.position().y) for text in texts.each())


failed = 0
for pair in pairs:
    base_labels = labels(base, pair)
    new_labels = labels(new, pair)
    if base_labels != new_labels:
        failed += 1
        print(f"{table.get(pair, '(not in the kit table)')} {pair[0]}/{pair[1]}: labels differ "
              f"({len(base_labels)} in the base, {len(new_labels)} in the new GDS)")
print(f"{'layer':<24} {'gds':>7} {'base um2':>14} {'new um2':>14} {'differences':>12}")
for pair in pairs:
    name = table.get(pair, "(not in the kit's table)")
    difference = differences[pair]
    difference.merge()
    square = base.dbu * base.dbu
    print(f"{name:<24} {pair[0]:>3}/{pair[1]:<3} {areas[pair][0].value * square:>14.3f} "
          f"{areas[pair][1].value * square:>14.3f} {difference.count():>12}")
    if not difference.is_empty():
        failed += 1
        box = difference.bbox()
        print(f"  first difference near ({box.left * base.dbu:.2f}, {box.bottom * base.dbu:.2f}) um, "
              f"area {difference.area() * base.dbu * base.dbu:.4f} um2")
print(f"{len(pairs)} layers compared in {time.time() - start:.0f} s, back end left out: "
      f"{', '.join(BACK_END)}")
if failed:
    fail(f"{failed} of {len(pairs)} base layers differ between {arguments.base_gds} and {arguments.new_gds}")
print(f"base-layers PASS: {len(pairs)} base layers of {arguments.new_gds} equal {arguments.base_gds}")
