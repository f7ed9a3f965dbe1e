#!/usr/bin/env python3
"""Power of e5_acq by unit, class and clock tree kind, from instance power tables."""
import argparse
import collections
import csv
import json
import sys

UNITS = ["capture", "resampler", "transform", "code_multiply", "zoom", "peak_sort", "sequencer",
         "apb_registers", "bist", "crossings", "shared", "spares", "none", "physical"]
CLASSES = ["clock_tree", "clock_gate", "register", "logic", "macro", "tie", "physical"]
TREE_KINDS = ["tree_buffer", "register_tree_root", "leaf_buffer", "delay_buffer", "dummy_load",
              "repair_buffer", "port_root", "channel_root", "mouth_buffer", "sram_clock_buffer",
              "clock_gate"]


def fail(message):
    print(f"POWER BREAKDOWN FAIL: {message}")
    sys.exit(1)


def read_tsv(path):
    try:
        with open(path, newline="") as handle:
            return list(csv.DictReader(handle, delimiter="\t"))
    except OSError as error:
        fail(f"cannot read {path}: {error}")


def read_power(path):
    power = {}
    for row in read_tsv(path):
        try:
            power[row["instance"].replace("\\", "")] = [float(row[key]) * 1e3 for key in
                                      ("internal_w", "switching_w", "leakage_w", "total_w")]
        except (KeyError, ValueError):
            fail(f"{path}: unparsed row {row}")
    if not power:
        fail(f"{path} has no instances")
    return power


def table(title, header, rows, out):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    out.write(f"\n{title}\n")
    for row in [header] + rows:
        out.write("  ".join(str(cell).rjust(width) if index else str(cell).ljust(width)
                            for index, (cell, width) in enumerate(zip(row, widths))) + "\n")


def mw(value):
    return f"{value:.3f}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--cells", required=True)
    parser.add_argument("--clock-nets", required=True)
    parser.add_argument("--power", required=True, help="instances.tsv of one activity window")
    parser.add_argument("--reference", help="sign-off report.json whose power_mw the total must match")
    parser.add_argument("--label", default="")
    parser.add_argument("--json", help="write the figures here")
    parser.add_argument("--out", default="-")
    args = parser.parse_args()

    cells = {row["instance"].replace("\\", ""): row for row in read_tsv(args.cells)}
    power = read_power(args.power)
    missing = set(power) - set(cells)
    if missing:
        fail(f"{len(missing)} instances of the power table are not in the cell table, e.g. {sorted(missing)[:3]}")
    absent = [name for name, row in cells.items() if name not in power and row["class"] != "physical"]
    if absent:
        fail(f"{len(absent)} cells have no power, e.g. {absent[:3]}")

    total = [0.0] * 4
    by_unit_class = collections.defaultdict(float)
    by_class = collections.defaultdict(float)
    by_kind = collections.defaultdict(lambda: [0, 0.0, collections.Counter()])
    by_depth = collections.defaultdict(lambda: [0, 0.0])
    by_gate = collections.defaultdict(lambda: [0, 0, 0.0, 0.0])
    for name, values in power.items():
        row = cells[name]
        for index in range(4):
            total[index] += values[index]
        by_unit_class[(row["unit"], row["class"])] += values[3]
        by_class[row["class"]] += values[3]
        if row["class"] in ("clock_tree", "clock_gate"):
            entry = by_kind[row["kind"]]
            entry[0] += 1
            entry[1] += values[3]
            entry[2][row["master"].replace("sg13g2_", "")] += 1
            if row["kind"] in ("tree_buffer", "leaf_buffer", "register_tree_root"):
                by_depth[int(row["depth"])][0] += 1
                by_depth[int(row["depth"])][1] += values[3]
            by_gate[row["gate"]][0] += 1
            by_gate[row["gate"]][2] += values[3]
        elif row["gate"]:
            by_gate[row["gate"]][1] += 1
            by_gate[row["gate"]][3] += values[3]

    out = sys.stdout if args.out == "-" else open(args.out, "w")
    out.write(f"# Written by scripts/power/breakdown.py (make power)\npower breakdown {args.label}\n")
    out.write(f"total {total[3]:.3f} mW: internal {total[0]:.3f}, switching {total[1]:.3f}, leakage {total[2]:.4f}\n")
    figures = {"power_mw": total[3], "internal_mw": total[0], "switching_mw": total[1], "leakage_mw": total[2]}
    if args.reference:
        with open(args.reference) as handle:
            reference = json.load(handle)["figures"]["power_mw"]
        difference = (total[3] - reference) / reference * 100
        out.write(f"sign-off power_mw {reference:.3f}, difference {difference:+.3f}%\n")
        figures["reference_power_mw"] = reference
        figures["difference_pct"] = difference

    units = [unit for unit in UNITS if any(by_unit_class[(unit, c)] for c in CLASSES)]
    rows = []
    for unit in units:
        values = [by_unit_class[(unit, c)] for c in CLASSES[:6]]
        rows.append([unit] + [mw(v) for v in values] + [mw(sum(values))])
    rows.append(["total"] + [mw(by_class[c]) for c in CLASSES[:6]] + [mw(total[3])])
    table("Power by unit and class, mW", ["unit"] + CLASSES[:6] + ["total"], rows, out)
    figures["unit_class_mw"] = {f"{u}/{c}": by_unit_class[(u, c)] for u in units for c in CLASSES[:6]}
    figures["class_mw"] = dict(by_class)

    rows = []
    for kind in TREE_KINDS:
        if kind not in by_kind:
            continue
        count, value, masters = by_kind[kind]
        rows.append([kind, count, mw(value), f"{value / count * 1000:.1f}",
                     " ".join(f"{m}:{n}" for m, n in sorted(masters.items()))])
    table("Clock network by kind", ["kind", "cells", "mW", "uW/cell", "masters"], rows, out)
    figures["tree_kind_mw"] = {kind: by_kind[kind][1] for kind in by_kind}
    figures["tree_kind_cells"] = {kind: by_kind[kind][0] for kind in by_kind}

    rows = [[depth, count, mw(value)] for depth, (count, value) in sorted(by_depth.items())]
    table("Tree, leaf and register-root buffers by depth from the clock port", ["depth", "cells", "mW"], rows, out)

    rows = [[gate, tree_cells, mw(tree_mw), sinks, mw(sink_mw)]
            for gate, (tree_cells, sinks, tree_mw, sink_mw) in sorted(by_gate.items())]
    table("Clock network and sinks behind each gate (clk and pclk are the ungated trees)",
          ["clock", "tree cells", "tree mW", "sinks", "sink mW"], rows, out)
    figures["gate_mw"] = {gate: {"tree_cells": v[0], "sinks": v[1], "tree_mw": v[2], "sink_mw": v[3]}
                          for gate, v in by_gate.items()}

    nets = read_tsv(args.clock_nets)
    sums = collections.defaultdict(lambda: [0, 0, 0.0, 0.0])
    for net in nets:
        driver = cells.get(net["driver"])
        kind = driver["kind"] if driver else "port"
        entry = sums[kind]
        entry[0] += 1
        entry[1] += int(net["loads"])
        entry[2] += float(net["pin_cap_ff"])
        entry[3] += float(net["wire_cap_ff"])
    rows = [[kind, v[0], v[1], f"{v[2]:.0f}", f"{v[3]:.0f}"] for kind, v in sorted(sums.items())]
    rows.append(["total", sum(v[0] for v in sums.values()), sum(v[1] for v in sums.values()),
                 f"{sum(v[2] for v in sums.values()):.0f}", f"{sum(v[3] for v in sums.values()):.0f}"])
    table("Clock nets by the kind of their driver", ["driver kind", "nets", "loads", "pin fF", "wire fF"], rows, out)
    figures["clock_net_pin_ff"] = sum(v[2] for v in sums.values())
    figures["clock_net_wire_ff"] = sum(v[3] for v in sums.values())

    if args.json:
        with open(args.json, "w") as handle:
            json.dump(figures, handle, indent=1, sort_keys=True)
    if args.reference and abs(figures["difference_pct"]) > 1.0:
        fail(f"total {total[3]:.3f} mW differs from sign-off's {figures['reference_power_mw']:.3f} mW "
             f"by {figures['difference_pct']:+.2f}%")


if __name__ == "__main__":
    main()
