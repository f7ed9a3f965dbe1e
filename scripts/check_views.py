#!/usr/bin/env python3
"""Hand-off views against the layout, the pin plan and the port budgets."""
import argparse
import filecmp
import os
import re
import sys
import tomllib

import klayout.db as db

DESIGN = "e5_acq"
CORNERS = ["slow_1p08V_125C", "fast_1p32V_m40C"]

# Port plan
# Interfaces and clocks as in doc/interface.rst, edges as in flow/pins.tcl. Pins on the west
# and east edges take the flow's horizontal pin layer, those on the south edge its vertical one.
# A synchronous pin needs setup and hold arcs (an output its clock-to-output arc) to each of
# its clocks. A reset needs the setup arc of its bounded path to the synchronizers.
PLAN = [
    ("sample", "sync", ["clk"], "west", r"sample_(valid|[iq]\[\d+\])"),
    ("replica", "sync", ["clk"], "west", r"replica_(valid|ready|[iq]\[\d+\])"),
    ("candidate", "sync", ["clk"], "east", r"cand_(data\[\d+\]|valid|ready)"),
    ("APB", "sync", ["pclk"], "south", r"apb_\w+(\[\d+\])?"),
    ("BIST", "sync", ["clk"], "south", r"bist_\w+(\[\d+\])?"),
    ("scan", "sync", ["clk"], "south", r"scan_(in|out)\[[0-6]\]"),
    ("scan", "sync", ["pclk"], "south", r"scan_(in|out)\[7\]"),
    ("scan", "sync", ["clk", "pclk"], "south", r"scan_en"),
    ("test", "static", [], "south", r"test_mode"),
    ("clock", "clock", [], "south", r"clk|pclk"),
    ("reset", "async", ["clk"], "south", r"rst_n"),
    ("reset", "async", ["pclk"], "south", r"presetn"),
]
BUDGETED = ["sample", "replica", "candidate", "APB", "BIST"]
EDGE_LAYERS = {"west": "Metal3", "east": "Metal3", "south": "Metal2"}
SIGNAL_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
SUPPLY_LAYER = "TopMetal1"
CHIP_LAYERS = ["TopVia2", "TopMetal2"]

# Synchronous pins without arcs, each for a reason that doc/interface.rst gives
NO_ARCS = {
    "apb_pready": "always high",
    "apb_paddr[0]": "address bits [1:0] are ignored",
    "apb_paddr[1]": "address bits [1:0] are ignored",
}

failures = []


def fail(message):
    failures.append(message)
    print(f"FAIL {message}")


def plan_of(pin):
    for entry in PLAN:
        if re.fullmatch(entry[4], pin):
            return entry
    return None


# LEF
def read_lef(path):
    macro = {"pins": {}, "obs": {}}
    pin = None
    layer = None
    in_obs = False
    with open(path) as handle:
        for line in handle:
            words = line.replace(";", " ").split()
            if not words:
                continue
            key = words[0]
            if key == "SIZE":
                macro["size"] = (float(words[1]), float(words[3]))
            elif key == "PIN":
                pin = {"name": words[1], "rects": []}
                macro["pins"][words[1]] = pin
            elif key == "DIRECTION" and pin:
                pin["direction"] = words[1].lower()
            elif key == "USE" and pin:
                pin["use"] = words[1].lower()
            elif key == "OBS":
                in_obs = True
            elif key == "LAYER":
                layer = words[1]
            elif key == "RECT":
                box = tuple(float(word) for word in words[1:5])
                if in_obs:
                    macro["obs"].setdefault(layer, []).append(box)
                elif pin:
                    pin["rects"].append((layer, box))
            elif key == "END" and len(words) > 1 and pin and words[1] == pin["name"]:
                pin = None
            elif key == "END" and len(words) == 1 and in_obs:
                in_obs = False
    return macro


# Liberty
def tokens(text):
    text = text.replace("\\\n", " ")
    for match in re.finditer(r'"[^"]*"|[A-Za-z0-9_.+\-\[\]!]+|[(){}:;,]', text):
        yield match.group(0)


def parse_group(stream, kind, args):
    group = {"kind": kind, "args": args, "attrs": {}, "groups": []}
    for token in stream:
        if token == "}":
            return group
        name = token
        token = next(stream)
        if token == ":":
            value = next(stream)
            for token in stream:
                if token == ";":
                    break
                value += " " + token
            group["attrs"][name] = value.strip('"')
        elif token == "(":
            values = []
            for token in stream:
                if token == ")":
                    break
                if token != ",":
                    values.append(token.strip('"'))
            token = next(stream)
            if token == "{":
                group["groups"].append(parse_group(stream, name, values))
            else:
                group["attrs"].setdefault(name, []).append(values)
    return group


def read_liberty(path):
    with open(path) as handle:
        stream = tokens(handle.read())
    kind = next(stream)
    next(stream)
    args = [next(stream).strip('"')]
    next(stream)
    next(stream)
    return parse_group(stream, kind, args)


def floats(text):
    return [float(value) for value in text.replace(",", " ").split()]


def liberty_pins(cell):
    pins = {}
    for group in cell["groups"]:
        if group["kind"] == "pin":
            pins[group["args"][0]] = group
        elif group["kind"] == "bus":
            for member in group["groups"]:
                if member["kind"] == "pin":
                    member["attrs"].setdefault("direction", group["attrs"].get("direction"))
                    pins[member["args"][0]] = member
    return pins


def at_load(table, load):
    values = floats(table["attrs"]["values"][0][0])
    if "index_1" not in table["attrs"]:
        return max(values)
    index = floats(table["attrs"]["index_1"][0][0])
    for low, high, first, second in zip(index, index[1:], values, values[1:]):
        if low <= load <= high:
            return first + (second - first) * (load - low) / (high - low)
    raise ValueError(f"load {load} pF outside {index}")


def arcs(pin, load):
    found = []
    for timing in pin["groups"]:
        if timing["kind"] != "timing":
            continue
        for table in timing["groups"]:
            if table["kind"] in ("rise_constraint", "fall_constraint", "cell_rise", "cell_fall"):
                if table["kind"].startswith("cell") and "index_1" in table["attrs"]:
                    value = at_load(table, load)
                else:
                    value = max(floats(table["attrs"]["values"][0][0]))
                found.append((timing["attrs"].get("related_pin", ""), timing["attrs"]["timing_type"],
                              table["kind"], value))
    return found


def corner_conditions(name):
    match = re.fullmatch(r"\w+_(\d+)p(\d+)V_(m?)(\d+)C", name)
    volts = float(f"{match.group(1)}.{match.group(2)}")
    degrees = float(match.group(4)) * (-1 if match.group(3) else 1)
    return volts, degrees


# Netlist ports
def netlist_ports(path):
    ports = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*(input|output|inout)\s+(\[(\d+):(\d+)\]\s+)?(\w+)\s*;", line)
            if match:
                direction, _, high, low, name = match.groups()
                if high is None:
                    ports[name] = direction
                else:
                    for bit in range(min(int(low), int(high)), max(int(low), int(high)) + 1):
                        ports[f"{name}[{bit}]"] = direction
            elif re.match(r"\s*(wire|sg13g2_|RM_IHPSG13_)", line):
                break
    return ports


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("views")
    parser.add_argument("checks")
    parser.add_argument("--limits", default=f"signoff/{DESIGN}.limits.toml")
    parser.add_argument("--config", default="flow/config.mk")
    parser.add_argument("--constraints", default="constraints")
    parser.add_argument("--layer-map", default=os.path.join(os.environ.get("FLOW_HOME", ""),
                                                            "platforms/ihp-sg13g2/sg13g2.map"))
    options = parser.parse_args()
    views = options.views

    # Files
    names = [f"{DESIGN}.gds", f"{DESIGN}.lef", f"{DESIGN}.v", f"{DESIGN}.spef", "func.sdc", "shift.sdc"]
    names += [f"{DESIGN}_{corner}.{kind}" for corner in CORNERS for kind in ("lib", "spef")]
    missing = [name for name in names if not os.path.isfile(os.path.join(views, name))]
    if missing:
        fail(f"views missing: {' '.join(missing)}")
        return
    for mode in ("func", "shift"):
        if not filecmp.cmp(os.path.join(views, f"{mode}.sdc"),
                           os.path.join(options.constraints, f"{mode}.sdc"), shallow=False):
            fail(f"{mode}.sdc differs from {options.constraints}/{mode}.sdc")

    # GDS layers from the kit's stream map
    drawing, pin_type, label_type = {}, {}, {}
    with open(options.layer_map) as handle:
        for line in handle:
            words = line.split()
            if len(words) != 4 or words[0].startswith("#"):
                continue
            layer, purposes, number, datatype = words[0], words[1].split(","), int(words[2]), int(words[3])
            if layer == "NAME":
                label_type[purposes[0].split("/")[0]] = (number, datatype)
            elif "NET" in purposes or "VIA" in purposes:
                drawing[layer] = (number, datatype)
            elif purposes == ["PIN", "LEFPIN"]:
                pin_type[layer] = (number, datatype)

    lef = read_lef(os.path.join(views, f"{DESIGN}.lef"))
    width, height = lef["size"]
    layout = db.Layout()
    layout.read(os.path.join(views, f"{DESIGN}.gds"))
    top = layout.top_cell()
    scale = round(1.0 / layout.dbu)

    def box(rect):
        return db.Box(*(round(value * scale) for value in rect))

    def layer_indices(layer):
        keys = [table[layer] for table in (drawing, pin_type) if layer in table]
        return [index for index in (layout.find_layer(*key) for key in keys) if index is not None]

    top_shapes = {}

    def layout_region(layer):
        if layer not in top_shapes:
            top_shapes[layer] = db.Region()
            for index in layer_indices(layer):
                top_shapes[layer].insert(top.shapes(index))
        return top_shapes[layer]

    # Cell instances count by their bounding box on the layer, since Metal1 alone has
    # millions of shapes inside them.
    def layout_extent(layer):
        region = layout_region(layer).dup()
        for index in layer_indices(layer):
            for instance in top.each_inst():
                extent = instance.bbox(index)
                if not extent.empty():
                    region.insert(extent)
        return region

    def has_shapes(key):
        index = layout.find_layer(*key)
        return index is not None and not top.begin_shapes_rec(index).at_end()

    # Outline
    bbox = top.dbbox()
    print(f"GDS top cell {top.name}: {bbox.left:.2f} {bbox.bottom:.2f} {bbox.right:.2f} {bbox.top:.2f} um")
    print(f"LEF SIZE {width:.2f} by {height:.2f} um")
    if top.name != DESIGN or len(layout.top_cells()) != 1:
        fail(f"GDS top cells {[cell.name for cell in layout.top_cells()]}, expected only {DESIGN}")
    if (round(bbox.left * scale), round(bbox.bottom * scale), round(bbox.right * scale),
            round(bbox.top * scale)) != (0, 0, round(width * scale), round(height * scale)):
        fail(f"LEF SIZE {width} by {height} is not the GDS bounding box {bbox}")

    # Pins against the plan and the layout
    labels = {}
    for layer, key in label_type.items():
        index = layout.find_layer(*key)
        if index is None:
            continue
        for shape in top.shapes(index).each():
            if shape.is_text():
                labels.setdefault(shape.text_string, []).append((layer, shape.text.trans.disp))
    signal_pins = {name: pin for name, pin in lef["pins"].items() if pin.get("use") not in ("power", "ground")}
    supply_pins = {name: pin for name, pin in lef["pins"].items() if pin.get("use") in ("power", "ground")}
    pin_shapes = {}
    pin_names = []
    edges = {}
    for name, pin in sorted(signal_pins.items()):
        entry = plan_of(name)
        if entry is None:
            fail(f"pin {name} is in no interface of the plan")
            continue
        for layer, rect in pin["rects"]:
            x0, y0, x1, y1 = rect
            edge = None
            if x0 == 0:
                edge = "west"
            elif x1 == width:
                edge = "east"
            elif y0 == 0:
                edge = "south"
            elif y1 == height:
                edge = "north"
            edges.setdefault(entry[0], set()).add((edge, layer))
            if edge != entry[3] or layer != EDGE_LAYERS[entry[3]]:
                fail(f"pin {name} on {edge or 'no'} edge, {layer}; planned {entry[3]} edge, {EDGE_LAYERS[entry[3]]}")
            pin_shapes.setdefault(layer, db.Region()).insert(box(rect))
            pin_names.append((layer, box(rect), name))
            if not any(label_layer == layer and box(rect).contains(point)
                       for label_layer, point in labels.get(name, [])):
                fail(f"pin {name} has no GDS label inside its LEF shape")
    for layer, region in pin_shapes.items():
        for piece in (region - layout_region(layer)).each():
            names = [name for pin_layer, rect, name in pin_names if pin_layer == layer and rect.overlaps(piece.bbox())]
            fail(f"pins {' '.join(names)} on {layer} have no GDS shape under part of them")
    for name in labels:
        if name not in lef["pins"]:
            fail(f"GDS label {name} is no LEF pin")
    for interface in dict.fromkeys(entry[0] for entry in PLAN):
        places = ", ".join(f"{edge} edge on {layer}" for edge, layer in sorted(edges.get(interface, [])))
        print(f"pins {interface}: {places}")

    # Supply pins are the TopMetal1 straps, and TopMetal2 carries nothing
    supply = db.Region()
    for name, pin in supply_pins.items():
        layers = {layer for layer, _ in pin["rects"]}
        if layers != {SUPPLY_LAYER}:
            fail(f"supply pin {name} on {sorted(layers)}, expected {SUPPLY_LAYER} alone")
        supply.insert([box(rect) for _, rect in pin["rects"]])
        if not any(label_layer == SUPPLY_LAYER and box(rect).contains(point)
                   for label_layer, point in labels.get(name, []) for _, rect in pin["rects"]):
            fail(f"supply pin {name} has no GDS label on its straps")
        print(f"pins {name}: {len(pin['rects'])} {SUPPLY_LAYER} straps")
    if sorted(pin.get("use") for pin in supply_pins.values()) != ["ground", "power"]:
        fail(f"supply pins {sorted(supply_pins)}, expected one power and one ground pin")
    straps = db.Region()
    for index in layer_indices(SUPPLY_LAYER):
        straps.insert(top.begin_shapes_rec(index))
    difference = straps.merged() ^ supply.merged()
    if not difference.is_empty():
        fail(f"LEF supply pins and GDS {SUPPLY_LAYER} differ over {difference.area() / scale ** 2:.1f} um2")
    for layer in CHIP_LAYERS:
        shapes = any(has_shapes(key) for key in (drawing.get(layer), pin_type.get(layer), label_type.get(layer)) if key)
        in_lef = any(layer == pin_layer for pin in lef["pins"].values() for pin_layer, _ in pin["rects"])
        if shapes or in_lef or layer in lef["obs"]:
            fail(f"{layer} carries block shapes (GDS {bool(shapes)}, LEF {in_lef or layer in lef['obs']})")
    print(f"{' and '.join(CHIP_LAYERS)}: no shapes in the GDS or the LEF")

    # Signal layers blocked over the core, and every shape of the layout covered
    with open(options.config) as handle:
        core = [float(value) for value in re.search(r"CORE_AREA\s*=\s*([\d. ]+)", handle.read()).group(1).split()]
    for layer in SIGNAL_LAYERS:
        obstruction = db.Region([box(rect) for rect in lef["obs"].get(layer, [])]).merged()
        if not (db.Region(box(core)) - obstruction).is_empty():
            fail(f"{layer} OBS leaves part of the core open")
        bare = layout_extent(layer) - obstruction - pin_shapes.get(layer, db.Region())
        if not bare.is_empty():
            fail(f"{layer}: {bare.count()} GDS shapes outside the LEF's OBS and pins, first at {bare[0].bbox()}")
    print(f"OBS on {', '.join(SIGNAL_LAYERS)} covers the core {core} and every shape of the GDS")

    # Ports of each view
    signal = {name: pin.get("direction") for name, pin in signal_pins.items()}
    netlist = netlist_ports(os.path.join(views, f"{DESIGN}.v"))
    if netlist != signal:
        fail(f"netlist and LEF ports differ: {sorted(set(netlist.items()) ^ set(signal.items()))[:6]}")

    # Budgets
    with open(options.limits, "rb") as handle:
        limits = tomllib.load(handle)
    clocks = {entry["name"]: entry for entry in limits["timing"]["clock"] if "func" in entry.get("modes", ["func"])}
    budgets = [entry for entry in limits["timing"]["port"] if "func" in entry.get("modes", ["func"])]

    def budget_of(pin):
        for entry in budgets:
            if re.fullmatch(entry["name"].replace("*", ".*"), pin):
                return entry
        return None

    # Output arcs are read at the SDC's load, in the Liberty's pF. The SDC's port delays count
    # from the register nearest the mean clock arrival, timed late where it launches and early
    # where it captures, so the mean is derated as the SDC derates cells.
    with open(os.path.join(views, "func.sdc")) as handle:
        sdc = handle.read()
    load = float(re.search(r"set_load\s+([\d.]+)\s+\[all_outputs\]", sdc).group(1))
    derate = {side: float(value) for side, value in re.findall(r"set_timing_derate -(early|late) ([\d.]+) -cell_delay", sdc)}
    print(f"clock to output read at {load * 1000:.0f} fF; mean clock arrival derated "
          f"{derate['early']} early and {derate['late']} late")
    print("Budgets are at the pins. Sign-off's port slack also counts the limits' input driver, "
          "which the chip's own driver replaces.")
    for name, reason in NO_ARCS.items():
        print(f"no arcs expected at {name}: {reason}")

    rows = []
    for corner in CORNERS:
        library = read_liberty(os.path.join(views, f"{DESIGN}_{corner}.lib"))
        print(f"\nLiberty {DESIGN}_{corner}")
        volts, degrees = corner_conditions(corner)
        attrs = library["attrs"]
        if library["args"] != [f"{DESIGN}_{corner}"]:
            fail(f"{corner}: library is named {library['args']}")
        if float(attrs.get("nom_voltage", "nan")) != volts or float(attrs.get("nom_temperature", "nan")) != degrees:
            fail(f"{corner}: library at {attrs.get('nom_voltage')} V and {attrs.get('nom_temperature')} C")
        if attrs.get("time_unit") != "1ns" or library["attrs"].get("capacitive_load_unit") != [["1", "pF"]]:
            fail(f"{corner}: units are not ns and pF")
        cells = [group for group in library["groups"] if group["kind"] == "cell"]
        if [cell["args"] for cell in cells] != [[DESIGN]]:
            fail(f"{corner}: cells {[cell['args'] for cell in cells]}")
            continue
        pins = liberty_pins(cells[0])
        supplies = {group["args"][0]: group["attrs"].get("pg_type") for group in cells[0]["groups"]
                    if group["kind"] == "pg_pin"}
        expected = {name: f"primary_{pin['use']}" for name, pin in supply_pins.items()}
        if supplies != expected:
            fail(f"{corner}: pg_pins {supplies}, LEF supply pins {expected}")
        directions = {name: pin["attrs"].get("direction") for name, pin in pins.items()}
        if directions != signal:
            fail(f"{corner}: Liberty and LEF pins differ: {sorted(set(directions.items()) ^ set(signal.items()))[:6]}")

        # Clock insertion against the netlist and SPEF views
        latency = {}
        with open(os.path.join(options.checks, f"latency_{corner}.tsv")) as handle:
            next(handle)
            for line in handle:
                clock, edge, low, high, mean = line.split()
                latency[(clock, edge)] = (float(low), float(high), float(mean))
        for clock in ("clk", "pclk"):
            found = {(kind, table): value for _, kind, table, value in arcs(pins[clock], 0.0)}
            for edge in ("rise", "fall"):
                low = found.get(("min_clock_tree_path", f"cell_{edge}"))
                high = found.get(("max_clock_tree_path", f"cell_{edge}"))
                flat = latency[(clock, edge)]
                if low is None or high is None:
                    fail(f"{corner}: {clock} has no {edge} clock tree path")
                    continue
                print(f"insertion {clock} {edge}: {low:.3f} to {high:.3f} ns "
                      f"(netlist and SPEF {flat[0]:.3f} to {flat[1]:.3f}, register mean {flat[2]:.3f})")
                if abs(low - flat[0]) > 0.002 or abs(high - flat[1]) > 0.002:
                    fail(f"{corner}: {clock} {edge} insertion differs from the netlist and SPEF views")

        # Arcs of every pin, and the worst of each interface
        worst = {}
        for name, pin in sorted(pins.items()):
            entry = plan_of(name)
            if entry is None:
                continue
            interface, timing, related, _, _ = entry
            found = arcs(pin, load)
            types = {(clock, kind) for clock, kind, _, _ in found}
            if name in NO_ARCS or timing in ("static", "clock"):
                continue
            needed = {"input": ["setup_rising", "hold_rising"], "output": ["rising_edge"]}[directions[name]]
            if timing == "async":
                needed = ["setup_rising"]
            for clock in related:
                for kind in needed:
                    if (clock, kind) not in types:
                        fail(f"{corner}: {name} has no {kind} arc to {clock}")
            if interface not in BUDGETED:
                continue
            clock = related[0]
            for related_pin, kind, _, value in found:
                if related_pin != clock:
                    continue
                key = (interface, kind)
                if kind == "rising_edge":
                    low = worst.get((interface, "rising_edge_min"))
                    if low is None or value < low[0]:
                        worst[(interface, "rising_edge_min")] = (value, name)
                if key not in worst or value > worst[key][0]:
                    worst[key] = (value, name)

        for interface in BUDGETED:
            entry = next(entry for entry in PLAN if entry[0] == interface)
            clock = entry[2][0]
            period = clocks[clock]["period_ns"]
            hold_uncertainty, setup_uncertainty = clocks[clock]["uncertainty_ns"]
            mean = latency[(clock, "rise")][2]
            early, late = derate["early"] * mean, derate["late"] * mean
            ports = [name for name in pins if plan_of(name) and plan_of(name)[0] == interface]
            port_budget = budget_of(ports[0])
            checks = []
            if "input_ns" in port_budget:
                low, high = port_budget["input_ns"]
                checks.append(("setup", "setup_rising", period - setup_uncertainty - high - late, "max"))
                checks.append(("hold", "hold_rising", early + low - hold_uncertainty, "max"))
            # The Liberty holds one clock-to-output table for each arc, the late one, so the
            # fastest pin's value only bounds its earliest change from above.
            if "output_ns" in port_budget:
                low, high = port_budget["output_ns"]
                checks.append(("clock to output", "rising_edge", period - setup_uncertainty - high + early, "max"))
                checks.append(("clock to output, fastest", "rising_edge_min", late - low + hold_uncertainty, "min"))
            checks = [(label, worst[(interface, kind)], bound, side) for label, kind, bound, side in checks
                      if (interface, kind) in worst]
            for label, (value, name), bound, side in checks:
                margin = bound - value if side == "max" else value - bound
                rows.append((corner, interface, label, value, bound, margin, name))
                if margin < 0:
                    fail(f"{corner}: {interface} {label} {value:.3f} ns at {name} beyond {bound:.3f} ns")

    # Budget table
    print(f"\n{'corner':16} {'interface':10} {'arc':24} {'worst':>7} {'budget':>7} {'margin':>7}  pin")
    for corner, interface, label, value, bound, margin, name in rows:
        sign = "<=" if label != "clock to output, fastest" else ">="
        print(f"{corner:16} {interface:10} {label:24} {value:7.3f} {sign}{bound:6.3f} {margin:7.3f}  {name}")

    # SPEF views
    spef = {}
    for name in [f"{DESIGN}.spef"] + [f"{DESIGN}_{corner}.spef" for corner in CORNERS]:
        with open(os.path.join(views, name)) as handle:
            text = handle.read()
        header = dict(re.findall(r"^\*(DESIGN|C_UNIT) (.*)$", text[:4000], re.M))
        spef[name] = (header, re.sub(r"^\*(DATE|C_UNIT) .*$", "", text, count=0, flags=re.M))
        print(f"{name}: *DESIGN {header.get('DESIGN')} *C_UNIT {header.get('C_UNIT')}")
        if header.get("DESIGN") != f'"{DESIGN}"':
            fail(f"{name} is not of {DESIGN}")
    for corner in CORNERS:
        if spef[f"{DESIGN}_{corner}.spef"][1] != spef[f"{DESIGN}.spef"][1]:
            fail(f"{DESIGN}_{corner}.spef is not the nominal extraction with another *C_UNIT")


if __name__ == "__main__":
    main()
    if failures:
        print(f"\nviews-check FAIL: {len(failures)} misses")
        sys.exit(1)
    print("\nviews-check PASS")
