#!/usr/bin/env python3
"""Phases, unit clock gates and register banks of the workload run, from the observer's traces."""
import collections
import json
import re
import sys

import numpy as np

layout_file, clock_file, apb_file, log_file, period_text, apb_period_text, out_dir, run_text, commit = sys.argv[1:10]
period = float(period_text)
apb_period = float(apb_period_text)
TOP_BANKS = 30
PHASES = ["reset", "idle", "capture", "replica", "search", "zoom"]
STATE_PHASE = {0: "idle", 1: "idle", 2: "capture", 3: "replica", 4: "replica", 7: "idle"}
problems = []


def fail(text):
    sys.exit("GATING FAIL: " + text)


with open(layout_file) as handle:
    layout = json.load(handle)
banks = layout["banks"]
gate_names = [gate["name"] for gate in layout["gates"]]
enables = layout["enables"]
candidates = layout["candidates"]

# Verdict of the run
with open(log_file) as handle:
    log = handle.read().splitlines()
bench_lines = [line for line in log if not line.startswith("- ") and not line.startswith("GATING OBSERVER")]
if not bench_lines or bench_lines[-1] != "BENCH PASS":
    fail("the run does not end in BENCH PASS (last line: %s)" % (bench_lines[-1] if bench_lines else "none"))
for line in log:
    if re.search(r"ERROR|BENCH FAIL|%Error|Assertion failed", line):
        fail("the run log holds '%s'" % line[:160])
figures = {}
for line in log:
    match = re.fullmatch(r"FIGURE (\w+) (-?\d+)", line)
    if match:
        figures[match.group(1)] = int(match.group(2))
bench_cycles = None
for line in log:
    match = re.fullmatch(r"run (\w+): \d+ passes checked, \d+ candidate words, (\d+) cycles", line)
    if match:
        run_name = match.group(1)
        bench_cycles = int(match.group(2))
if bench_cycles is None:
    fail("the run log has no cycle count of the bench")
observer = {}
for line in log:
    match = re.fullmatch(r"GATING OBSERVER clk edges (\d+) pclk edges (\d+)", line)
    if match:
        observer["clk"], observer["pclk"] = int(match.group(1)), int(match.group(2))
    match = re.fullmatch(r"GATING OBSERVER gate (\S+) ticks (\d+)", line)
    if match:
        observer[match.group(1)] = int(match.group(2))
for key in ["clk", "pclk"] + gate_names:
    if key not in observer:
        fail("the run log has no observer count for %s" % key)


# Traces
def hex_bits(column, width):
    length = len(column[0])
    if length != (width + 3) // 4 or any(len(text) != length for text in column):
        fail("trace column of %d bits has fields of %d hex digits" % (width, length))
    raw = np.frombuffer("".join(column).encode(), dtype=np.uint8).reshape(len(column), length)
    table = np.full(256, 255, dtype=np.uint8)
    for value, digit in enumerate("0123456789abcdef"):
        table[ord(digit)] = value
    nibbles = table[raw]
    if (nibbles == 255).any():
        fail("trace holds a digit that is not hex (an unknown value)")
    bits = np.unpackbits(nibbles[:, :, None], axis=2)[:, :, 4:].reshape(len(column), length * 4)
    return bits[:, ::-1][:, :width].astype(bool)


def read_trace(path, fields):
    with open(path) as handle:
        rows = [line.split() for line in handle]
    if not rows or any(len(row) != fields for row in rows):
        fail("%s is empty or has a line of the wrong form" % path)
    return list(zip(*rows))


columns = read_trace(clock_file, 8)
edge_index = np.array(columns[0], dtype=np.int64)
if not np.array_equal(edge_index, np.arange(1, len(edge_index) + 1)):
    fail("clock trace does not hold every clk edge once and in order")
if len(edge_index) != observer["clk"]:
    fail("clock trace has %d lines for %d clk edges" % (len(edge_index), observer["clk"]))
edge_ns = np.array(columns[1], dtype=float)
reset_high = np.array(columns[2], dtype=np.int64) == 1
state = np.array([int(text, 16) for text in columns[3]])
mode = np.array(columns[4], dtype=np.int64)
gate_enable = hex_bits(columns[5], len(gate_names))
clock_bank_names = layout["clock_banks"]
apb_bank_names = layout["apb_banks"]
changed = hex_bits(columns[6], len(clock_bank_names))
sample_width = len(enables) + len(candidates)
samples = hex_bits(columns[7], sample_width)
del columns

# The run ends at the rising edge where the bench calls $finish. The bench prints its count
# before that edge is counted, so the cycle that this edge would start is left out.
total_edges = len(edge_index)
if total_edges == bench_cycles + 1:
    cycles = bench_cycles
    cycle_note = ("the observer saw %d rising clk edges. The bench printed %d cycles before it counted "
                  "the last edge, at which it calls $finish, so the tables hold the %d cycles that start "
                  "at edges 1 to %d and leave out the last edge" % (total_edges, bench_cycles, cycles, cycles))
elif total_edges == bench_cycles:
    cycles = bench_cycles
    cycle_note = "the observer saw %d rising clk edges, as many as the bench counted" % total_edges
else:
    fail("the observer saw %d clk edges and the bench counted %d cycles" % (total_edges, bench_cycles))

# Phases
phase_of_state = np.array([STATE_PHASE.get(value, "") for value in range(8)], dtype=object)
phase = phase_of_state[state]
in_pass = (state == 5) | (state == 6)
phase[in_pass & (mode == 0)] = "search"
phase[in_pass & (mode == 1)] = "zoom"
phase[~reset_high] = "reset"
if (phase == "").any():
    fail("u_seq.state takes a value outside the enum")
phase_code = np.array([PHASES.index(name) for name in phase], dtype=np.int64)
counted = np.zeros(total_edges, dtype=bool)
counted[:cycles] = True

intervals = []
start = 0
for index in range(1, cycles + 1):
    if index == cycles or phase[index] != phase[start]:
        intervals.append((phase[start], edge_ns[start], edge_ns[index - 1], index - start))
        start = index
cycles_per_phase = collections.Counter()
for name, _, _, count in intervals:
    cycles_per_phase[name] += count
if sum(cycles_per_phase.values()) != cycles or sum(count for *_, count in intervals) != cycles:
    fail("phase cycles add up to %d, not %d" % (sum(cycles_per_phase.values()), cycles))

search = [interval for interval in intervals if interval[0] == "search"]
if len(search) != 1:
    fail("%d search intervals, one expected" % len(search))
if "search_start_ns" not in figures or "search_end_ns" not in figures:
    fail("the run log has no FIGURE search_start_ns or search_end_ns")
search_first, search_last = search[0][1], search[0][2]
search_end = search_last + period
start_gap = search_first - figures["search_start_ns"]
end_gap = figures["search_end_ns"] - search_end

# The bench marks a pass from the end of its COMMAND write to the STATUS read that shows it
# done. The core takes a command within 10 cycles and settles for three more. At the end the
# done toggle crosses in up to six pclk cycles, the register side finishes in three, and the
# bench polls STATUS every eight pclk cycles plus the read, so 24 pclk cycles cover it. The
# figures are printed in whole ns, so each bound allows 1 ns more.
START_LIMIT_NS = 14 * period + 1.0
END_LIMIT_NS = 24 * apb_period + 1.0
if not -1.0 <= start_gap <= START_LIMIT_NS:
    fail("search starts %.3f ns after FIGURE search_start_ns, outside 0 to %.3f ns" % (start_gap, START_LIMIT_NS))
if not -1.0 <= end_gap <= END_LIMIT_NS:
    fail("search ends %.3f ns before FIGURE search_end_ns, outside 0 to %.3f ns" % (end_gap, END_LIMIT_NS))

with open("%s/phases.tsv" % out_dir, "w") as handle:
    handle.write("phase\tfirst_edge_ns\tlast_edge_ns\tcycles\n")
    for name, first, last, count in intervals:
        handle.write("%s\t%.3f\t%.3f\t%d\n" % (name, first, last, count))
    handle.write("\nphase\tcycles\tshare\n")
    for name in PHASES:
        handle.write("%s\t%d\t%.4f\n" % (name, cycles_per_phase[name], cycles_per_phase[name] / cycles))
    handle.write("total\t%d\t1.0000\n" % cycles)

# Unit clock gates: enable level in each cycle, and the edges it opens
previous_enable = np.zeros_like(gate_enable)
previous_enable[1:] = gate_enable[:-1]
gate_rows = []
for position, gate in enumerate(gate_names):
    ticks = int(previous_enable[:, position].sum())
    if ticks != observer[gate]:
        fail("gate %s: enable in the cycle before an edge gives %d edges, the gated clock had %d"
             % (gate, ticks, observer[gate]))
    high = gate_enable[:cycles, position]
    row = {"gate": gate, "enable": layout["gates"][position]["enable"], "cycles": int(high.sum()),
           "edges": int(previous_enable[:cycles, position].sum())}
    for code, name in enumerate(PHASES):
        mask = phase_code[:cycles] == code
        row[name] = (float(high[mask].mean()) if mask.any() else float("nan"), int(high[mask].sum()))
    gate_rows.append(row)

with open("%s/gates.tsv" % out_dir, "w") as handle:
    handle.write("gate\tenable\thigh_cycles\thigh_fraction\t%s\tclock_edges\n"
                 % "\t".join("%s_fraction" % name for name in PHASES))
    for row in gate_rows:
        handle.write("%s\t%s\t%d\t%.4f\t%s\t%d\n" % (row["gate"], row["enable"], row["cycles"], row["cycles"] / cycles,
                                                    "\t".join("%.4f" % row[name][0] for name in PHASES), row["edges"]))


# Register banks
def edge_masks(bank, position, domain):
    """Edges at which the bank's clock ticks, and edges at which a bit of it changes."""
    if domain == "clk":
        if bank["clock"] == "clk":
            ticks = counted.copy()
        else:
            ticks = previous_enable[:, gate_names.index(bank["clock"])] & counted
        return ticks, changed[:, position]
    return apb_counted.copy(), apb_changed[:, position]


apb_columns = read_trace(apb_file, 4)
apb_index = np.array(apb_columns[0], dtype=np.int64)
if not np.array_equal(apb_index, np.arange(1, len(apb_index) + 1)) or len(apb_index) != observer["pclk"]:
    fail("pclk trace does not hold every pclk edge once and in order")
apb_cycle = np.array(apb_columns[1], dtype=np.int64)
apb_changed = hex_bits(apb_columns[2], len(apb_bank_names))
apb_samples = hex_bits(apb_columns[3], sample_width)
del apb_columns
# A pclk edge belongs to the clk cycle under way, the one that started at the last clk edge
apb_counted = (apb_cycle >= 1) & (apb_cycle <= cycles)
apb_phase = np.where(apb_cycle >= 1, phase_code[np.clip(apb_cycle - 1, 0, total_edges - 1)], 0)
if (apb_cycle < 1).any():
    problems.append("%d pclk edges came before the first clk edge and count as reset" % int((apb_cycle < 1).sum()))


# A signal gates an edge with the value it had in the cycle before it, as a clock gate's latch does
def before_edge(matrix, column):
    values = np.zeros(matrix.shape[0], dtype=bool)
    values[1:] = matrix[:-1, column]
    return values


first_edge_known = np.ones(total_edges, dtype=bool)
first_edge_known[0] = False
apb_first_known = np.ones(len(apb_index), dtype=bool)
apb_first_known[0] = False

rows = []
for domain, names in (("clk", clock_bank_names), ("pclk", apb_bank_names)):
    codes = phase_code if domain == "clk" else apb_phase
    matrix = samples if domain == "clk" else apb_samples
    known = first_edge_known if domain == "clk" else apb_first_known
    not_reset = codes != 0
    for position, name in enumerate(names):
        bank = banks[name]
        ticks, moved = edge_masks(bank, position, domain)
        if domain == "clk" and bank["clock"] != "clk":
            stray = int((moved & ~ticks & not_reset & counted).sum())
            if stray:
                fail("bank %s changes at %d edges where its gated clock %s did not tick"
                     % (name, stray, bank["clock"]))
        quiet = ticks & ~moved
        row = {"bank": name, "bits": bank["bits"], "clock": bank["clock"], "unit": bank["unit"],
               "domain": domain, "edges": int(ticks.sum()), "quiet": int(quiet.sum()),
               "ticks": ticks, "moved": moved, "matrix": matrix, "known": known, "codes": codes}
        for code, phase_name in enumerate(PHASES):
            mask = codes == code
            row[phase_name] = (int((ticks & mask).sum()), int((quiet & mask).sum()))
        if sum(row[phase_name][0] for phase_name in PHASES) != row["edges"]:
            fail("bank %s: phase edges do not add up" % name)
        if bank["enable"] is not None:
            level = np.zeros(len(ticks), dtype=bool)
            for enable_id in bank["enable"]:
                level |= before_edge(matrix, enable_id)
            low = ticks & known & ~level
            row["enable_low"] = int(low.sum())
            row["enable_edges"] = int((ticks & known).sum())
            held_wrong = int((low & moved & not_reset).sum())
            if held_wrong:
                fail("bank %s changes at %d edges where its RTL enable was low, so the enable is misread"
                     % (name, held_wrong))
            row["enable_text"] = " | ".join(enables[enable_id]["name"] for enable_id in bank["enable"])
        else:
            row["enable_text"] = "partial" if bank["enable_partial"] else "none"
        rows.append(row)

if len(rows) != len(banks):
    fail("%d banks traced of %d in the netlist" % (len(rows), len(banks)))
if sum(row["bits"] for row in rows) != layout["proc_flop_bits"]:
    fail("bank bits add up to %d, not %d" % (sum(row["bits"] for row in rows), layout["proc_flop_bits"]))
rows.sort(key=lambda row: (-row["bits"] * row["quiet"], row["bank"]))


# Gating signals of the largest banks
def shifted(matrix):
    values = np.zeros_like(matrix)
    values[1:] = matrix[:-1]
    return values


shifted_samples = {"clk": shifted(samples), "pclk": shifted(apb_samples)}
signal_column = {}
for position, names in enumerate(candidates):
    for name in names:
        signal_column[name] = len(enables) + position
curated = collections.defaultdict(list)
for entry in layout["curated"]:
    curated[entry["bank"]].append(entry)


def test_signals(row, values):
    """Edges where each signal is low while a bit changes, and the share of quiet edges it gates off."""
    usable = row["ticks"] & row["known"]
    moving = usable & row["moved"]
    quiet = usable & ~row["moved"]
    high_moving = values[moving].sum(axis=0)
    high_quiet = values[quiet].sum(axis=0)
    moving_count = int(moving.sum())
    quiet_count = int(quiet.sum())
    share = max(quiet_count, 1)
    plain = (moving_count - high_moving, (quiet_count - high_quiet) / share)
    inverted = (high_moving, high_quiet / share)
    return plain, inverted


# Signals that never move in the run would gate off every edge of a bank that never changes,
# which says nothing about the bank, so the scan leaves them out.
scan_columns = {}
for domain, matrix in shifted_samples.items():
    columns = np.arange(len(enables), len(enables) + len(candidates))
    moving_signal = matrix[:, columns].any(axis=0) & ~matrix[:, columns].all(axis=0)
    scan_columns[domain] = columns[moving_signal]

for row in rows[:TOP_BANKS]:
    tried = []
    bank = banks[row["bank"]]
    matrix = shifted_samples[row["domain"]]
    if bank["enable"] is not None:
        level = matrix[:, bank["enable"]].any(axis=1, keepdims=True)
        (misses, coverage), _ = test_signals(row, level)
        how = "RTL enable" if len(bank["enable"]) == 1 else "RTL enables of its %d parts, any high" % len(bank["enable"])
        tried.append((how, row["enable_text"], int(misses[0]), float(coverage[0])))
    for entry in curated[row["bank"]]:
        name = entry["signal"]
        plain, inverted = test_signals(row, matrix[:, [signal_column[name.lstrip("~")]]])
        misses, coverage = inverted if name.startswith("~") else plain
        tried.append(("RTL reading: " + entry["reason"], name, int(misses[0]), float(coverage[0])))
    row["tried"] = tried
    row["scan"] = None
    if row["quiet"] == row["edges"]:
        row["never"] = True
    else:
        columns = scan_columns[row["domain"]]
        for polarity, (misses, coverage) in zip(("", "~"), test_signals(row, matrix[:, columns])):
            valid = np.flatnonzero(misses == 0)
            if valid.size:
                pick = valid[np.argmax(coverage[valid])]
                if row["scan"] is None or coverage[pick] > row["scan"][3]:
                    name = candidates[columns[pick] - len(enables)][0]
                    row["scan"] = ("scan of every one-bit signal", polarity + name, 0, float(coverage[pick]))
    # Among gates without a miss the widest wins, and a named signal beats enable logic of equal reach
    valid = [entry for entry in tried if entry[2] == 0]
    if valid:
        row["gate"] = max(valid, key=lambda entry: (round(entry[3], 4), bool(re.fullmatch(r"~?[\w.\[\]]+", entry[1]))))
    elif tried:
        row["gate"] = min(tried, key=lambda entry: (entry[2], -entry[3]))
    else:
        row["gate"] = None


def fraction(numerator, denominator):
    return "%.4f" % (numerator / denominator) if denominator else "-"


with open("%s/banks.tsv" % out_dir, "w") as handle:
    columns = ["bank", "unit", "bits", "clock", "rtl_enable", "edges", "no_change_edges", "no_change_fraction",
               "bits_x_no_change"]
    for name in PHASES:
        columns += ["%s_edges" % name, "%s_no_change" % name, "%s_fraction" % name]
    columns += ["enable_low_fraction", "could_be_gated_by", "gate_misses", "gate_coverage", "found_by",
                "best_scan_signal", "best_scan_coverage"]
    handle.write("\t".join(columns) + "\n")
    for row in rows:
        fields = [row["bank"], row["unit"], str(row["bits"]), row["clock"], row["enable_text"], str(row["edges"]),
                  str(row["quiet"]), fraction(row["quiet"], row["edges"]), str(row["bits"] * row["quiet"])]
        for name in PHASES:
            edges, quiet = row[name]
            fields += [str(edges), str(quiet), fraction(quiet, edges)]
        fields.append(fraction(row["enable_low"], row["enable_edges"]) if "enable_low" in row else "-")
        if row.get("gate") is not None:
            how, signal, misses, coverage = row["gate"]
            if row.get("never"):
                how += "; the bank never changes in this run, so the run cannot reject a signal"
            fields += [signal, str(misses), "%.4f" % coverage, how]
        else:
            fields += ["-", "-", "-", "-"]
        if row.get("scan"):
            fields += [row["scan"][1], "%.4f" % row["scan"][3]]
        else:
            fields += ["-", "-"]
        handle.write("\t".join(fields) + "\n")

with open("%s/signals.tsv" % out_dir, "w") as handle:
    handle.write("rank\tbank\tsignal\tfound_by\tmisses\tcoverage\n")
    for rank, row in enumerate(rows[:TOP_BANKS], 1):
        for how, signal, misses, coverage in row["tried"] + ([row["scan"]] if row["scan"] else []):
            handle.write("%d\t%s\t%s\t%s\t%d\t%.4f\n" % (rank, row["bank"], signal, how, misses, coverage))

# Totals by clock and by unit
total_bits = sum(row["bits"] for row in rows)
by_clock = collections.defaultdict(lambda: [0, 0, 0, 0])
by_unit = collections.defaultdict(lambda: [0, 0, 0, 0])
for row in rows:
    for table, key in ((by_clock, row["clock"]), (by_unit, row["unit"])):
        table[key][0] += row["bits"]
        table[key][1] += row["bits"] * row["edges"]
        table[key][2] += row["bits"] * row["quiet"]
        table[key][3] += 1
flop_edges = sum(value[1] for value in by_clock.values())
quiet_edges = sum(value[2] for value in by_clock.values())
if sum(value[1] for value in by_unit.values()) != flop_edges or sum(value[0] for value in by_unit.values()) != total_bits:
    fail("totals by unit and by clock differ")
never = [row for row in rows if row["edges"] and row["quiet"] == row["edges"]]
never_bits = sum(row["bits"] for row in never)
removed = [(name, bank["removed_bits"], bank["removed_kind"]) for name, bank in banks.items() if bank["removed_bits"]]

by_phase = collections.defaultdict(lambda: [[0, 0] for _ in PHASES])
for row in rows:
    for code, name in enumerate(PHASES):
        by_phase[row["clock"]][code][0] += row["bits"] * row[name][0]
        by_phase[row["clock"]][code][1] += row["bits"] * row[name][1]


# Edges at which no bank of a unit on one clock changes, which a gate over that unit could skip
unit_quiet = {}
for row in rows:
    key = (row["unit"], row["clock"])
    if key not in unit_quiet:
        unit_quiet[key] = {"ticks": row["ticks"], "codes": row["codes"], "moved": row["moved"].copy(), "bits": 0}
    unit_quiet[key]["moved"] |= row["moved"]
    unit_quiet[key]["bits"] += row["bits"]
for entry in unit_quiet.values():
    entry["phases"] = [(int((entry["ticks"] & (entry["codes"] == code)).sum()),
                        int((entry["ticks"] & ~entry["moved"] & (entry["codes"] == code)).sum()))
                       for code in range(len(PHASES))]


def table(handle, title, totals, order):
    handle.write("%-20s %6s %6s %13s %13s %9s\n" % (title, "banks", "bits", "flop_edges", "no_change", "fraction"))
    for key in order:
        bits, edges, quiet, count = totals[key]
        handle.write("%-20s %6d %6d %13d %13d %9s\n" % (key, count, bits, edges, quiet, fraction(quiet, edges)))
    handle.write("%-20s %6d %6d %13d %13d %9s\n\n" % ("total", len(rows), total_bits, flop_edges, quiet_edges,
                                                     fraction(quiet_edges, flop_edges)))


with open("%s/summary.txt" % out_dir, "w") as handle:
    handle.write("Register banks of the e5_acq RTL (commit %s), run %s, written by scripts/power/gating\n\n"
                 % (commit, run_text))
    handle.write("Cycles: %s.\n" % cycle_note)
    handle.write("Search phase: first edge %.3f ns, last edge %.3f ns. FIGURE search_start_ns %d lies %.3f ns "
                 "(%.1f cycles) before the first edge, and FIGURE search_end_ns %d lies %.3f ns (%.1f cycles) "
                 "after the end of the last search cycle.\n"
                 % (search_first, search_last, figures["search_start_ns"], start_gap, start_gap / period,
                    figures["search_end_ns"], end_gap, end_gap / period))
    handle.write("pclk edges counted: %d of %d.\n\n" % (int(apb_counted.sum()), len(apb_index)))
    table(handle, "clock", by_clock, sorted(by_clock, key=lambda key: -by_clock[key][1]))
    table(handle, "unit", by_unit, sorted(by_unit, key=lambda key: -by_unit[key][2]))
    handle.write("%-20s %s\n" % ("no change by phase", " ".join("%17s" % name for name in PHASES)))
    for key in sorted(by_clock, key=lambda key: -by_clock[key][1]):
        handle.write("%-20s %s\n" % (key, " ".join(
            "%9.2fM %6s" % (edges / 1e6, fraction(quiet, edges)) for edges, quiet in by_phase[key])))
    handle.write("(flop-edges in millions and the share with no change)\n\n")
    handle.write("%-36s %s\n" % ("unit quiet", " ".join("%17s" % name for name in PHASES)))
    for key in sorted(unit_quiet, key=lambda key: -unit_quiet[key]["bits"]):
        handle.write("%-36s %s\n" % ("%s on %s, %d bits" % (key[0], key[1], unit_quiet[key]["bits"]), " ".join(
            "%10d %6s" % (edges, fraction(quiet, edges)) for edges, quiet in unit_quiet[key]["phases"])))
    handle.write("(edges of the clock and the share at which no bank of the unit on it changes)\n\n")
    handle.write("Banks that never change at any of their clock edges: %d banks of %d bits, %d bits of them on "
                 "the free-running clk.\n" % (len(never), never_bits,
                                              sum(row["bits"] for row in never if row["clock"] == "clk")))
    handle.write("Flop bits that opt_dff makes constant or opt_clean removes as unused: %d in %d banks.\n"
                 % (sum(item[1] for item in removed), len(removed)))
    for name, count, kind in removed:
        handle.write("  %s: %d %s, %s\n" % (name, count, "bit" if count == 1 else "bits", kind))
    for problem in problems:
        handle.write("Note: %s.\n" % problem)

print("gating report: %d cycles, %d banks, %d flop bits, %d flop-edges, %d with no change (%s)"
      % (cycles, len(rows), total_bits, flop_edges, quiet_edges, fraction(quiet_edges, flop_edges)))
