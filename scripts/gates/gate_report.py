#!/usr/bin/env python3
"""Totals of the gate monitors over the runs of both variants, and the verdict of the gate check."""
import collections
import os
import re
import sys

build, banks_file, runs_file = sys.argv[1:4]
VARIANTS = (("real", "every gate real"), ("open", "coarse gates open"))
GATE_LINE = re.compile(r"^GATE (\S+) (\w+) bits (\d+) edges (\d+) closed (\d+) changes (\d+) pulses (\d+)$")

CHANGE_LINE = re.compile(r"^GATE CHANGE (\S+) at (\S+ ns): (\d+) bits, highest (\d+)$")

gates = collections.OrderedDict()
elements = {}
with open(banks_file) as handle:
    for line in handle:
        path, kind, bits, names = line.rstrip("\n").split("\t")
        gates[path] = (kind, int(bits))
        elements[path] = [(name, int(width)) for name, width in (item.rsplit(":", 1) for item in names.split())]


# Bank bit of the observer's concatenation, whose first element holds the top bits
def bit_name(path, index):
    for name, width in reversed(elements[path]):
        if index < width:
            return name if width == 1 else "%s[%d]" % (name, index)
        index -= width
    return "bit %d" % index
runs = [line.split()[0] for line in open(runs_file) if line.strip()]
problems = []

for variant, title in VARIANTS:
    totals = {path: [0, 0, 0, 0] for path in gates}
    for run in runs:
        log = os.path.join(build, "runs", "%s.%s.log" % (variant, run))
        label = "%s run %s" % (variant, run)
        try:
            lines = open(log, errors="replace").read().splitlines()
            status = int(open(log + ".status").read())
        except (OSError, ValueError):
            problems.append("%s did not run" % label)
            continue
        if status == 124:
            problems.append("%s hung" % label)
        elif status != 0:
            problems.append("%s exited with %d" % (label, status))
        if "BENCH PASS" not in lines:
            first = next((line for line in lines if line.startswith(("ERROR", "BENCH FAIL", "%Error"))), "no verdict")
            problems.append("%s did not print BENCH PASS (%s)" % (label, first[:120]))
        for line in lines:
            match = CHANGE_LINE.match(line)
            if match:
                problems.append("%s: %s changed %s bits at %s, the highest %s" % (
                    label, match.group(1), match.group(3), match.group(2), bit_name(match.group(1), int(match.group(4)))))
            elif line.startswith("GATE CHANGE"):
                problems.append("%s: %s" % (label, line[:160]))
        seen = set()
        for line in lines:
            match = GATE_LINE.match(line)
            if not match:
                continue
            path = match.group(1)
            if path not in gates or path in seen:
                problems.append("%s: unexpected line %s" % (label, line))
                continue
            seen.add(path)
            for position in range(4):
                totals[path][position] += int(match.group(4 + position))
        for path in gates:
            if path not in seen:
                problems.append("%s: no totals of %s" % (label, path))

    print("Variant %s (%s), %d runs" % (variant, title, len(runs)))
    print("%-38s %-6s %5s %10s %10s %8s %10s" % ("gate", "kind", "bits", "edges", "closed", "changes", "pulses"))
    for path, (kind, bits) in gates.items():
        edges, closed, changes, pulses = totals[path]
        print("%-38s %-6s %5d %10d %10d %8d %10d" % (path, kind, bits, edges, closed, changes, pulses))
        if variant == "open" and kind == "coarse" and pulses != edges:
            problems.append("open: %s gave %d pulses in %d edges, so it was not open" % (path, pulses, edges))
        if (variant == "real" or kind != "coarse") and pulses > edges - closed:
            problems.append("%s: %s gave %d pulses in %d edges, %d of them closed" % (variant, path, pulses, edges,
                                                                                     closed))
        if changes:
            problems.append("%s: %s changed at %d closed edges" % (variant, path, changes))
        if closed == 0:
            problems.append("%s: %s was never closed" % (variant, path))
    print()

for problem in problems[:40]:
    print("GATE CHECK FAIL: %s" % problem)
if len(problems) > 40:
    print("GATE CHECK FAIL: %d more problems" % (len(problems) - 40))
sys.exit(1 if problems else 0)
