#!/usr/bin/env python3
"""Power of e5_acq by phase of the workload run, checked against the run taken as one window."""
import argparse
import collections
import csv
import json
import os
import sys

from breakdown import CLASSES, UNITS, fail, read_power, read_tsv, table

PHASES = ["reset", "idle", "capture", "replica", "search", "zoom"]


def read_activity(path):
    """Toggles of every net bit in one phase, and the phase's duration."""
    toggles = {}
    try:
        with open(path) as handle:
            key, duration = handle.readline().split()
            if key != "duration_ns":
                fail(f"{path} has no duration")
            for line in handle:
                name, count, _high = line.rsplit(" ", 2)
                toggles[name] = int(count)
    except (OSError, ValueError) as error:
        fail(f"cannot read {path}: {error}")
    return float(duration), toggles


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--cells", required=True)
    parser.add_argument("--clock-nets", required=True)
    parser.add_argument("--activity", required=True, help="folder of PHASE.act and phases.tsv")
    parser.add_argument("--power", required=True, help="folder of PHASE.tsv instance tables")
    parser.add_argument("--window", required=True, help="instance table of the whole run as one window")
    parser.add_argument("--reference", help="sign-off report.json of the same layout")
    parser.add_argument("--json")
    parser.add_argument("--out", default="-")
    args = parser.parse_args()

    cells = {row["instance"].replace("\\", ""): row for row in read_tsv(args.cells)}
    durations = {}
    power = {}
    toggles = {}
    for phase in PHASES:
        durations[phase], toggles[phase] = read_activity(os.path.join(args.activity, f"{phase}.act"))
        table_path = os.path.join(args.power, f"{phase}.tsv")
        if durations[phase] == 0:
            power[phase] = {}
            continue
        power[phase] = read_power(table_path)
    total_ns = sum(durations.values())
    clk_toggles = {phase: toggles[phase].get("clk", 0) for phase in PHASES}

    # The whole run as one window: its total must agree with sign-off's
    window = read_power(args.window)
    window_class = collections.defaultdict(float)
    for name, values in window.items():
        window_class[cells[name]["class"]] += values[3]
    window_total = sum(window_class.values())
    out = sys.stdout if args.out == "-" else open(args.out, "w")
    out.write("# Written by scripts/power/phases.py (make power)\n")
    figures = {"duration_ns": durations, "window_mw": window_total, "window_class_mw": dict(window_class)}
    if args.reference:
        with open(args.reference) as handle:
            reference = json.load(handle)["figures"]["power_mw"]
        difference = (window_total - reference) / reference * 100
        out.write(f"whole run as one window {window_total:.3f} mW, sign-off power_mw {reference:.3f}, "
                  f"difference {difference:+.3f}%\n")
        figures["reference_power_mw"] = reference
        figures["difference_pct"] = difference

    # Phases, raw
    by_phase_class = collections.defaultdict(float)
    by_phase_unit_class = collections.defaultdict(float)
    for phase in PHASES:
        for name, values in power[phase].items():
            row = cells.get(name)
            if row is None:
                fail(f"{name} of the {phase} table is not in the cell table")
            by_phase_class[(phase, row["class"])] += values[3]
            by_phase_unit_class[(phase, row["unit"], row["class"])] += values[3]
    rebuilt_class = {c: sum(by_phase_class[(p, c)] * durations[p] / total_ns for p in PHASES) for c in CLASSES}

    # The SRAM clock power depends on the enables' state, which Liberty gives as a when condition
    # on the pins' duty. The condition's probability is not linear in the duties, so the phases,
    # each with its own duties, add up to more than the run taken as one window. Each phase's macro
    # power is scaled by the same factor, so that the phases rebuild the window.
    rows = []
    scale = {}
    for c in CLASSES:
        if rebuilt_class[c] == 0:
            scale[c] = 1.0
            continue
        scale[c] = window_class[c] / rebuilt_class[c] if c == "macro" else 1.0
        rows.append([c, f"{window_class[c]:.3f}", f"{rebuilt_class[c]:.3f}",
                     f"{(rebuilt_class[c] - window_class[c]) / window_total * 100:+.3f}", f"{scale[c]:.3f}"])
    table("Phases added up against the run as one window, by class",
          ["class", "window mW", "phases mW", "difference % of total", "scale used"], rows, out)
    figures["macro_scale"] = scale["macro"]

    phase_total = {p: sum(by_phase_class[(p, c)] * scale[c] for c in CLASSES) for p in PHASES}
    rebuilt_total = sum(phase_total[p] * durations[p] / total_ns for p in PHASES)
    rows = []
    for phase in PHASES:
        cycles = clk_toggles[phase] / 2
        energy = phase_total[phase] * durations[phase] * 1e-3
        rows.append([phase, f"{durations[phase]:.0f}", f"{cycles:.0f}",
                     f"{durations[phase] / total_ns * 100:.1f}", f"{phase_total[phase]:.3f}", f"{energy:.0f}"])
    rows.append(["whole run", f"{total_ns:.0f}", f"{sum(clk_toggles.values()) / 2:.0f}", "100.0",
                 f"{rebuilt_total:.3f}", f"{rebuilt_total * total_ns * 1e-3:.0f}"])
    table("Power by phase of the workload run (macros scaled)", ["phase", "ns", "clk cycles", "% of run", "mW", "nJ"],
          rows, out)
    figures["phase_mw"] = phase_total
    figures["rebuilt_mw"] = rebuilt_total
    by_phase_unit = collections.defaultdict(float)
    for (phase, unit, c), value in by_phase_unit_class.items():
        by_phase_unit[(phase, unit)] += value * scale[c]
    by_phase_class = {key: value * scale[key[1]] for key, value in by_phase_class.items()}
    by_phase_class = collections.defaultdict(float, by_phase_class)

    rows = [[phase] + [f"{by_phase_class[(phase, c)]:.3f}" for c in CLASSES[:5]] + [f"{phase_total[phase]:.3f}"]
            for phase in PHASES if durations[phase] > 0]
    table("Power by phase and class, mW (macros scaled)", ["phase"] + CLASSES[:5] + ["total"], rows, out)

    units = [u for u in UNITS if any(by_phase_unit[(p, u)] for p in PHASES)]
    rows = [[unit] + [f"{by_phase_unit[(p, unit)]:.3f}" for p in PHASES if durations[p] > 0] for unit in units]
    table("Power by unit and phase, mW (macros scaled)", ["unit"] + [p for p in PHASES if durations[p] > 0], rows, out)
    figures["unit_phase_mw"] = {f"{u}/{p}": by_phase_unit[(p, u)] for u in units for p in PHASES}
    figures["unit_class_phase_mw"] = {f"{u}/{c}/{p}": v * scale[c] for (p, u, c), v in by_phase_unit_class.items() if v}

    # Gated clocks: the share of clk edges that each gate passes, from its output net
    gates = sorted({row["instance"].replace("\\", "") for row in cells.values() if row["class"] == "clock_gate"})
    gate_nets = {row["driver"].replace("\\", ""): row["net"].replace("\\", "")
                 for row in read_tsv(args.clock_nets) if row["driver"].replace("\\", "") in gates}
    rows = []
    gate_figures = {}
    for gate in gates:
        net = gate_nets.get(gate)
        if net not in toggles[PHASES[1]]:
            net = None
        shares = []
        for phase in PHASES:
            if clk_toggles[phase] == 0 or net is None:
                shares.append("")
                continue
            shares.append(f"{toggles[phase][net] / clk_toggles[phase] * 100:.1f}")
        gate_figures[gate] = dict(zip(PHASES, shares))
        rows.append([gate, net or "not found"] + shares)
    table("Share of clk edges passed by each clock gate, % (from the gate's output net)",
          ["gate", "net"] + PHASES, rows, out)
    figures["gate_share_pct"] = gate_figures

    if args.json:
        with open(args.json, "w") as handle:
            json.dump(figures, handle, indent=1, sort_keys=True)
    missing = [gate for gate, shares in gate_figures.items() if not any(shares.values())]
    if missing:
        fail(f"no output net found for the clock gates {missing}")
    if args.reference and abs(figures["difference_pct"]) > 1.0:
        fail(f"the run as one window gives {window_total:.3f} mW, {figures['difference_pct']:+.2f}% from sign-off")


if __name__ == "__main__":
    main()
