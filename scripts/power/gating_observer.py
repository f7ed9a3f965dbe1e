#!/usr/bin/env python3
"""Register banks of e5_acq from Yosys, and the observer top that traces them in the workload run."""
import collections
import json
import re
import sys

flops_file, enables_file, candidates_file, out_dir = sys.argv[1:5]
sources = sys.argv[5:]

FLOPS = {"$dff", "$dffe", "$adff", "$adffe", "$aldff", "$aldffe", "$sdff", "$sdffe", "$sdffce",
         "$dffsr", "$dffsre"}
GATE_MODULE = "clock_gate"


def fail(text):
    sys.exit("GATING FAIL: " + text)


def load(path):
    with open(path) as handle:
        design = json.load(handle)
    if "e5_acq" not in design["modules"]:
        fail("no module e5_acq in %s" % path)
    return design["modules"]["e5_acq"]


class Netlist:
    def __init__(self, module):
        self.module = module
        self.cells = module["cells"]
        self.netnames = module["netnames"]
        self.names = collections.defaultdict(list)
        for name, net in self.netnames.items():
            if net["hide_name"]:
                continue
            bits = net["bits"]
            offset = net.get("offset", 0)
            for position, bit in enumerate(bits):
                index = offset + (len(bits) - 1 - position if net.get("upto") else position)
                if isinstance(bit, int):
                    self.names[bit].append((name, index))
        self.driver = {}
        for cell_name, cell in self.cells.items():
            for port, direction in cell.get("port_directions", {}).items():
                if direction == "output":
                    for position, bit in enumerate(cell["connections"][port]):
                        self.driver[bit] = (cell_name, port, position)

    def through_buffers(self, bit):
        seen = set()
        while bit in self.driver and bit not in seen:
            seen.add(bit)
            cell_name, port, position = self.driver[bit]
            cell = self.cells[cell_name]
            if cell["type"] in ("$buf", "$pos") and port == "Y":
                bit = cell["connections"]["A"][position]
            else:
                break
        return bit

    def width(self, name):
        return len(self.netnames[name]["bits"])


# Names inside functions and tasks cannot be reached from the testbench
subroutines = set()
for source in sources:
    with open(source) as handle:
        text = re.sub(r"//[^\n]*", "", handle.read())
    subroutines.update(re.findall(r"\b(?:function|task)\b[^;]*?(\w+)\s*\(", text))
if not subroutines:
    fail("no function found in the RTL, so the sources were not read")


def reachable(name):
    return not any(re.sub(r"\[.*", "", part) in subroutines for part in name.split("."))


proc = Netlist(load(flops_file))
opt = Netlist(load(enables_file))
top_ports = proc.module["ports"]

# Unit clock gates
gates = {}
for cell_name, cell in sorted(proc.cells.items()):
    if cell["type"] == GATE_MODULE:
        connections = cell["connections"]
        for pin in ("clk", "enable", "scan_en", "gclk"):
            if pin not in connections or len(connections[pin]) != 1:
                fail("clock gate %s has no one-bit pin %s" % (cell_name, pin))
        gates[cell_name] = connections
if not gates:
    fail("no instance of %s in the netlist" % GATE_MODULE)

clock_of_bit = {}
for name in ("clk", "pclk"):
    if name not in top_ports or len(top_ports[name]["bits"]) != 1:
        fail("no clock port %s" % name)
    clock_of_bit[top_ports[name]["bits"][0]] = name
for gate, connections in gates.items():
    parent = clock_of_bit.get(proc.through_buffers(connections["clk"][0]))
    if parent != "clk":
        fail("clock gate %s is not fed from clk" % gate)
    clock_of_bit[connections["gclk"][0]] = gate


def clock_name(bit):
    root = proc.through_buffers(bit)
    if root not in clock_of_bit:
        return None
    return clock_of_bit[root]


# Banks: every flop cell of proc is one register variable or one element or member of it
banks = collections.OrderedDict()
for cell_name, cell in sorted(proc.cells.items()):
    if cell["type"] not in FLOPS:
        continue
    if cell["type"] not in ("$dff", "$aldff", "$adff"):
        fail("flop %s of type %s not expected after proc" % (cell_name, cell["type"]))
    if not cell_name.startswith("$driver$"):
        fail("flop %s does not carry the name of its variable" % cell_name)
    element = cell_name[len("$driver$"):]
    q_bits = cell["connections"]["Q"]
    variable = None
    for name, _ in proc.names.get(q_bits[0], []):
        if element == name or element.startswith(name + ".") or element.startswith(name + "["):
            if variable is None or len(name) > len(variable):
                variable = name
    if variable is None:
        fail("flop %s matches no variable name" % cell_name)
    clock = clock_name(cell["connections"]["CLK"][0])
    if clock is None:
        fail("flop %s has a clock that is neither clk, pclk nor a %s output" % (cell_name, GATE_MODULE))
    bank = banks.setdefault(variable, {"name": variable, "clock": clock, "elements": [], "bits": 0,
                                       "src": cell["attributes"].get("src", "")})
    if bank["clock"] != clock:
        fail("bank %s has flops on %s and %s" % (variable, bank["clock"], clock))
    var_index = {}
    net = proc.netnames[variable]
    for position, bit in enumerate(net["bits"]):
        var_index[bit] = net.get("offset", 0) + (len(net["bits"]) - 1 - position if net.get("upto") else position)
    indexes = []
    for bit in q_bits:
        if bit not in var_index:
            fail("bit of %s lies outside variable %s" % (cell_name, variable))
        indexes.append(var_index[bit])
    bank["elements"].append({"path": element, "width": len(q_bits), "indexes": indexes})
    bank["bits"] += len(q_bits)

for bank in banks.values():
    width = proc.width(bank["name"])
    if bank["bits"] != width:
        fail("bank %s has %d flop bits of a %d-bit variable" % (bank["name"], bank["bits"], width))
    bank["unit"] = bank["name"].split(".")[0] if "." in bank["name"] else "top"

# Unpacked arrays: element paths of each bit, for references into them
element_of = {}
for bank in banks.values():
    for element in bank["elements"]:
        for position, index in enumerate(element["indexes"]):
            element_of[bank["name"], index] = (element["path"], position, element["width"])
array_variables = {bank["name"] for bank in banks.values()
                   if any(element["path"] != bank["name"] for element in bank["elements"])}


# Reference of a named bit in the simulation
def reference(name, index, netlist):
    if name in array_variables:
        if (name, index) not in element_of:
            return None
        path, position, width = element_of[name, index]
        return "bench.dut.%s" % path if width == 1 else "bench.dut.%s[%d]" % (path, position)
    net = netlist.netnames[name]
    if len(net["bits"]) == 1:
        return "bench.dut.%s" % name
    return "bench.dut.%s[%d]" % (name, index)


def bit_reference(bit, netlist):
    choices = sorted(netlist.names.get(bit, []), key=lambda item: (item[0] in array_variables,
                                                                  item[0].count("."), item[0]))
    for name, index in choices:
        if not reachable(name):
            continue
        text = reference(name, index, netlist)
        if text is not None:
            return text, name if netlist.width(name) == 1 else "%s[%d]" % (name, index)
    return None, None


# Enable logic of the opt_dff netlist, written out as SystemVerilog over named signals
OPERATORS = {
    "$and": "{a} & {b}", "$or": "{a} | {b}", "$xor": "{a} ^ {b}", "$xnor": "{a} ~^ {b}",
    "$not": "~{a}", "$neg": "-{a}", "$pos": "{a}",
    "$logic_not": "!{a}", "$logic_and": "{a} && {b}", "$logic_or": "{a} || {b}",
    "$reduce_and": "&{a}", "$reduce_or": "|{a}", "$reduce_xor": "^{a}", "$reduce_xnor": "~^{a}",
    "$reduce_bool": "|{a}",
    "$eq": "{a} == {b}", "$ne": "{a} != {b}", "$lt": "{a} < {b}", "$le": "{a} <= {b}",
    "$gt": "{a} > {b}", "$ge": "{a} >= {b}",
    "$add": "{a} + {b}", "$sub": "{a} - {b}", "$mul": "{a} * {b}",
    "$shl": "{a} << {b}", "$shr": "{a} >> {b}", "$sshl": "{a} <<< {b}", "$sshr": "{a} >>> {b}",
    "$mux": "{s} ? {b} : {a}",
}
logic_index = {}
logic_lines = []


def signal(bits, netlist, signed=False):
    parts = []
    for bit in reversed(bits):
        if isinstance(bit, str):
            parts.append("1'b%s" % bit.lower())
            continue
        text, _ = bit_reference(bit, netlist)
        parts.append(text if text is not None else cell_output(bit, netlist))
    text = parts[0] if len(parts) == 1 else "{%s}" % ", ".join(parts)
    return "$signed(%s)" % text if signed else text


def cell_output(bit, netlist):
    if bit not in netlist.driver:
        fail("enable net %s has no driver and no name" % bit)
    cell_name, _, position = netlist.driver[bit]
    if cell_name not in logic_index:
        logic_index[cell_name] = len(logic_index)
        cell = netlist.cells[cell_name]
        kind = cell["type"]
        connections = cell["connections"]
        parameters = cell["parameters"]
        width = len(connections["Y"])
        if kind == "$pmux":
            select = connections["S"]
            words = connections["B"]
            text = signal(connections["A"], netlist)
            for choice in reversed(range(len(select))):
                word = signal(words[choice * width:(choice + 1) * width], netlist)
                text = "%s ? %s : (%s)" % (signal([select[choice]], netlist), word, text)
        elif kind in OPERATORS:
            operands = {}
            for pin in ("A", "B"):
                if pin in connections:
                    signed = int(parameters.get(pin + "_SIGNED", "0"), 2) == 1
                    operands[pin.lower()] = signal(connections[pin], netlist, signed)
            if "S" in connections:
                operands["s"] = signal(connections["S"], netlist)
            text = OPERATORS[kind].format(**operands)
        else:
            fail("enable logic holds a %s cell (%s), which the observer cannot write" % (kind, cell_name))
        logic_lines.append("  wire [%d:0] logic_%d = %s;" % (width - 1, logic_index[cell_name], text))
    return "logic_%d[%d]" % (logic_index[cell_name], position)


def readable(bits, netlist, depth=0):
    """Short text of a signal, with runs of one net written as a part select."""
    parts = []
    for bit in reversed(bits):
        if isinstance(bit, str):
            if parts and parts[-1][0] == "constant":
                parts[-1][1] += bit
            else:
                parts.append(["constant", bit])
            continue
        _, name = bit_reference(bit, netlist)
        if name is None:
            parts.append(["text", cell_text(bit, netlist, depth)])
            continue
        match = re.fullmatch(r"(.*)\[(\d+)\]", name)
        if match and parts and parts[-1][0] == "run" and parts[-1][1] == match.group(1) \
                and parts[-1][3] == int(match.group(2)) + 1:
            parts[-1][3] -= 1
        elif match:
            parts.append(["run", match.group(1), int(match.group(2)), int(match.group(2))])
        else:
            parts.append(["text", name])
    texts = []
    for part in parts:
        if part[0] == "constant":
            texts.append("%d'b%s" % (len(part[1]), part[1]))
        elif part[0] == "run":
            name, high, low = part[1:]
            whole = name in netlist.netnames and netlist.width(name) == high - low + 1 and low == 0
            texts.append(name if whole else "%s[%d]" % (name, high) if high == low else "%s[%d:%d]" % (name, high, low))
        else:
            texts.append(part[1])
    return texts[0] if len(texts) == 1 else "{%s}" % ", ".join(texts)


SYMBOLS = {"$and": "&", "$or": "|", "$xor": "^", "$logic_and": "&&", "$logic_or": "||", "$eq": "==",
           "$ne": "!=", "$lt": "<", "$le": "<=", "$gt": ">", "$ge": ">=", "$add": "+", "$sub": "-"}
PREFIXES = {"$not": "~", "$logic_not": "!", "$reduce_and": "&", "$reduce_or": "|", "$reduce_bool": "|"}


def cell_text(bit, netlist, depth):
    if depth > 5 or bit not in netlist.driver:
        return "..."
    cell_name, _, position = netlist.driver[bit]
    cell = netlist.cells[cell_name]
    kind = cell["type"]
    connections = cell["connections"]
    if kind in SYMBOLS:
        text = "(%s %s %s)" % (readable(connections["A"], netlist, depth + 1), SYMBOLS[kind],
                               readable(connections["B"], netlist, depth + 1))
    elif kind in PREFIXES:
        text = PREFIXES[kind] + readable(connections["A"], netlist, depth + 1)
    elif kind == "$mux":
        text = "(%s ? %s : %s)" % (readable(connections["S"], netlist, depth + 1),
                                   readable(connections["B"], netlist, depth + 1),
                                   readable(connections["A"], netlist, depth + 1))
    else:
        text = "%s(%s)" % (kind.lstrip("$"), ", ".join(readable(connections[pin], netlist, depth + 1)
                                                      for pin in ("A", "B", "S") if pin in connections))
    return text if len(connections["Y"]) == 1 else "%s[%d]" % (text, position)


# Enable of every flop bit after opt_dff, matched to its bank by the variable's own net
opt_owner = {}
for name, net in opt.netnames.items():
    if net["hide_name"] or name not in banks:
        continue
    offset = net.get("offset", 0)
    for position, bit in enumerate(net["bits"]):
        index = offset + (len(net["bits"]) - 1 - position if net.get("upto") else position)
        opt_owner[name, index] = bit

opt_flop_of = {}
for cell_name, cell in opt.cells.items():
    if cell["type"] not in FLOPS:
        continue
    enable = None
    if "EN" in cell["connections"]:
        polarity = int(cell["parameters"].get("EN_POLARITY", "1"), 2)
        enable = (cell["connections"]["EN"][0], polarity)
    for bit in cell["connections"]["Q"]:
        opt_flop_of[bit] = enable

enables = collections.OrderedDict()
for bank in banks.values():
    bit_enables = {}
    removed = []
    for element in bank["elements"]:
        for index in element["indexes"]:
            bit = opt_owner.get((bank["name"], index))
            if isinstance(bit, int) and bit in opt_flop_of:
                bit_enables[index] = opt_flop_of[bit]
            else:
                removed.append(index)
    bank["removed_bits"] = len(removed)
    if any(isinstance(opt_owner.get((bank["name"], index)), str) for index in removed):
        bank["removed_kind"] = "constant"
    elif removed:
        bank["removed_kind"] = "constant or unused"
    else:
        bank["removed_kind"] = ""
    kinds = set(bit_enables.values())
    if not bit_enables or None in kinds:
        bank["enable"] = None
        bank["enable_partial"] = bool(kinds - {None})
        continue
    names = []
    for bit, polarity in sorted(kinds):
        key = (bit, polarity)
        if key not in enables:
            text, name = bit_reference(bit, opt)
            if text is None:
                text = cell_output(bit, opt)
                name = readable([bit], opt)
            if not polarity:
                text, name = "~" + text, "~" + name
            enables[key] = {"id": len(enables), "sv": text, "name": name}
        names.append(enables[key]["id"])
    bank["enable"] = names
    bank["enable_partial"] = False

# Candidate gating signals: every one-bit named signal that is not a clock
candidates = collections.OrderedDict()
clock_bits = set(clock_of_bit)
for bit in sorted(proc.names):
    if proc.through_buffers(bit) in clock_bits or bit in clock_bits:
        continue
    for name, index in proc.names[bit]:
        if proc.width(name) != 1 or name in array_variables or not reachable(name):
            continue
        candidates.setdefault(bit, []).append(name)
curated = []
with open(candidates_file) as handle:
    for number, line in enumerate(handle, 1):
        line = line.split("#", 1)[0].strip()
        if not line:
            continue
        fields = line.split("\t")
        if len(fields) != 3 or not re.fullmatch(r"~?[\w.\[\]]+", fields[1]):
            fail("%s:%d is not 'bank<TAB>signal<TAB>reason'" % (candidates_file, number))
        if fields[0] not in banks:
            fail("%s:%d names no bank of the netlist: %s" % (candidates_file, number, fields[0]))
        curated.append({"bank": fields[0], "signal": fields[1], "reason": fields[2]})
candidate_bits = list(candidates)
known = {name for bit in candidate_bits for name in candidates[bit]}
extras = []
for entry in curated:
    name = entry["signal"].lstrip("~")
    if name in known:
        continue
    match = re.fullmatch(r"([\w.\[\]]+)\[(\d+)\]", name)
    if not match or match.group(1) not in proc.netnames or not reachable(match.group(1)):
        fail("candidate %s of %s is not a signal of the netlist" % (name, entry["bank"]))
    base, index = match.group(1), int(match.group(2))
    text = reference(base, index, proc)
    net = proc.netnames[base]
    if text is None or not net.get("offset", 0) <= index < net.get("offset", 0) + len(net["bits"]):
        fail("candidate %s of %s is outside %s" % (name, entry["bank"], base))
    extras.append((name, text))
    known.add(name)

# Observer top
clock_banks = [bank for bank in banks.values() if bank["clock"] != "pclk"]
apb_banks = [bank for bank in banks.values() if bank["clock"] == "pclk"]
gate_names = sorted(gates)
enable_list = list(enables.values())
samples = [entry["sv"] for entry in enable_list]
samples += ["bench.dut.%s" % candidates[bit][0] for bit in candidate_bits]
samples += [text for _, text in extras]

lines = ["// Generated by scripts/power/gating_observer.py from the Yosys netlist of e5_acq, do not edit",
         "`timescale 1ns/1ps", "", "module e5_acq_gating_tb;", "", "  e5_acq_tb bench ();", ""]


def concatenation(bank_list):
    parts = []
    for bank in bank_list:
        for element in bank["elements"]:
            parts.append("bench.dut.%s" % element["path"])
    return "{\n    %s\n  }" % ",\n    ".join(reversed(parts))


def slices(bank_list):
    position = 0
    result = []
    for bank in bank_list:
        result.append((position + bank["bits"] - 1, position))
        position += bank["bits"]
    return position, result


clock_width, clock_slices = slices(clock_banks)
apb_width, apb_slices = slices(apb_banks)
lines += ["  // Banks, sampled at falling edges", "  wire [%d:0] clock_now = %s;" % (clock_width - 1, concatenation(clock_banks)),
          "  wire [%d:0] apb_now = %s;" % (apb_width - 1, concatenation(apb_banks)), ""]
lines += ["  // Enable logic and candidate signals"]
lines += logic_lines
lines += ["  wire [%d:0] sample_now = {\n    %s\n  };" % (len(samples) - 1, ",\n    ".join(reversed(samples))), ""]
lines += ["  wire [%d:0] gate_now = {%s};" % (len(gate_names) - 1, ", ".join(
    "bench.dut.%s.enable" % gate for gate in reversed(gate_names))), ""]
lines += [
    "  logic [%d:0] clock_last;" % (clock_width - 1),
    "  logic [%d:0] apb_last;" % (apb_width - 1),
    "  logic [%d:0] clock_changed;" % (len(clock_banks) - 1),
    "  logic [%d:0] apb_changed;" % (len(apb_banks) - 1),
    "  longint clock_edges = 0;",
    "  longint apb_edges = 0;",
    "  longint apb_cycle;",
    "  longint gate_ticks [%d];" % len(gate_names),
    "  logic reset_at_edge;",
    "  logic clock_open = 1'b0;",
    "  logic apb_open = 1'b0;",
    "  real edge_ns;",
    "  integer clock_trace;",
    "  integer apb_trace;",
    "  string trace_folder;",
    "",
    "  // Reference values after the power-on reset has been asserted, a quarter period before the",
    "  // first clk edge",
    "  initial begin",
    "    foreach (gate_ticks[i]) gate_ticks[i] = 0;",
    "    if (!$value$plusargs(\"gating_trace=%s\", trace_folder)) trace_folder = \".\";",
    "    clock_trace = $fopen({trace_folder, \"/clock_trace.txt\"}, \"w\");",
    "    apb_trace = $fopen({trace_folder, \"/apb_trace.txt\"}, \"w\");",
    "    if (clock_trace == 0 || apb_trace == 0) $fatal(1, \"GATING FAIL: trace files not opened in %s\", trace_folder);",
    "    wait (bench.settings_ready);",
    "    #(bench.clk_period_ns / 4.0);",
    "    clock_last = clock_now;",
    "    apb_last = apb_now;",
    "  end",
    "",
    "  always @(posedge bench.clk) begin",
    "    clock_edges++;",
    "    edge_ns = $realtime;",
    "    reset_at_edge = bench.dut.rst_n;",
    "    clock_open = 1'b1;",
    "  end",
    "",
    "  always @(posedge bench.pclk) begin",
    "    apb_edges++;",
    "    apb_cycle = clock_edges;",
    "    apb_open = 1'b1;",
    "  end",
    "",
]
for position, gate in enumerate(gate_names):
    lines.append("  always @(posedge bench.dut.%s.gclk) gate_ticks[%d]++;" % (gate, position))
lines += ["", "  task automatic close_clock_cycle();"]
for position, (high, low) in enumerate(clock_slices):
    lines.append("    clock_changed[%d] = clock_now[%d:%d] != clock_last[%d:%d];" % (position, high, low, high, low))
lines += [
    "    clock_last = clock_now;",
    "    $fwrite(clock_trace, \"%0d %0.3f %b %h %0d %h %h %h\\n\", clock_edges, edge_ns, reset_at_edge,",
    "            bench.dut.u_seq.state, bench.dut.u_seq.mode, gate_now, clock_changed, sample_now);",
    "    clock_open = 1'b0;",
    "  endtask",
    "",
    "  task automatic close_apb_cycle();",
]
for position, (high, low) in enumerate(apb_slices):
    lines.append("    apb_changed[%d] = apb_now[%d:%d] != apb_last[%d:%d];" % (position, high, low, high, low))
lines += [
    "    apb_last = apb_now;",
    "    $fwrite(apb_trace, \"%0d %0d %h %h\\n\", apb_edges, apb_cycle, apb_changed, sample_now);",
    "    apb_open = 1'b0;",
    "  endtask",
    "",
    "  always @(negedge bench.clk) if (clock_open) close_clock_cycle();",
    "  always @(negedge bench.pclk) if (apb_open) close_apb_cycle();",
    "",
    "  // The run ends at a rising clk edge, so its last cycles have no falling edge",
    "  final begin",
    "    if (clock_open) close_clock_cycle();",
    "    if (apb_open) close_apb_cycle();",
    "    $fclose(clock_trace);",
    "    $fclose(apb_trace);",
    "    $display(\"GATING OBSERVER clk edges %0d pclk edges %0d\", clock_edges, apb_edges);",
]
for position, gate in enumerate(gate_names):
    lines.append("    $display(\"GATING OBSERVER gate %s ticks %%0d\", gate_ticks[%d]);" % (gate, position))
lines += ["  end", "", "endmodule", ""]

with open("%s/e5_acq_gating_tb.sv" % out_dir, "w") as handle:
    handle.write("\n".join(lines))

layout = {
    "gates": [{"name": gate, "enable": proc.names[gates[gate]["enable"][0]][0][0]
               if gates[gate]["enable"][0] in proc.names else "", "order": position}
              for position, gate in enumerate(gate_names)],
    "clock_banks": [bank["name"] for bank in clock_banks],
    "apb_banks": [bank["name"] for bank in apb_banks],
    "banks": banks,
    "enables": enable_list,
    "candidates": [candidates[bit] for bit in candidate_bits] + [[name] for name, _ in extras],
    "curated": curated,
    "proc_flop_bits": sum(bank["bits"] for bank in banks.values()),
}
with open("%s/layout.json" % out_dir, "w") as handle:
    json.dump(layout, handle, indent=1)
print("gating observer: %d banks (%d on clk and its gates, %d on pclk), %d flop bits, %d gates, "
      "%d enables, %d candidate signals" % (len(banks), len(clock_banks), len(apb_banks),
                                            layout["proc_flop_bits"], len(gate_names), len(enable_list),
                                            len(candidate_bits) + len(extras)))
