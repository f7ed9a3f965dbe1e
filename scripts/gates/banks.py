#!/usr/bin/env python3
"""Clock gates of the RTL and their register banks from Yosys, written out for the gate check
(an observer top around the testbench) or for the gate proof (SymbiYosys tasks)."""
import collections
import json
import os
import re
import subprocess
import sys

GATE_MODULE = "clock_gate"
CELL = "u_cell"
FLOPS = {"$dff", "$dffe", "$adff", "$adffe", "$aldff", "$aldffe", "$sdff", "$sdffe", "$sdffce"}
KINDS = ("unit", "exact", "coarse")
HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(os.path.dirname(HERE))
prefix = "GATE CHECK FAIL"


def fail(text):
    print("%s: %s" % (prefix, text))
    print(prefix)
    sys.exit(1)


def read_gate_list(path):
    gates = collections.OrderedDict()
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.strip()
            if not line or line.startswith("#"):
                continue
            fields = line.split("\t")
            if len(fields) != 2 or fields[1] not in KINDS:
                fail("%s:%d: expected an instance path and one of %s" % (path, number, ", ".join(KINDS)))
            if fields[0] in gates:
                fail("%s:%d: %s is listed twice" % (path, number, fields[0]))
            gates[fields[0]] = fields[1]
    if not gates:
        fail("%s lists no gate" % path)
    return gates


# Sources of a tree
def sources(tree):
    with open(os.path.join(tree, "design.json")) as handle:
        design = json.load(handle)
    pdk = os.environ.get("PDK_ROOT")
    if not pdk:
        fail("PDK_ROOT is not set")
    sram = os.path.join(pdk, "ihp-sg13g2/libs.ref/sg13g2_sram/verilog")
    models = [os.path.join(sram, "RM_IHPSG13_1P_core_behavioral_bm_bist.v"),
              os.path.join(sram, "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v")]
    models += [os.path.join(sram, macro + ".v") for macro in design["macros"]]
    cells = [os.path.join(ROOT, "tests/unit/tie_cells.v"), os.path.join(HERE, "sg13g2_slgcp_1.sv")]
    files = [os.path.join(tree, name) for name in design["files"]]
    for name in files + models + cells:
        if not os.path.isfile(name):
            fail("missing source %s" % name)
    return design, files, models, cells


# Flat netlist after proc, with every clock gate kept as a black box
def read_netlist(tree, top, work):
    design, files, models, cells = sources(tree)
    blackboxes = " ".join("--blackboxed-module %s" % name for name in [GATE_MODULE] + design["macros"])
    netlist = os.path.join(work, "%s.json" % top)
    script = os.path.join(work, "%s.ys" % top)
    log = os.path.join(work, "%s_yosys.log" % top)
    with open(script, "w") as handle:
        handle.write("read_slang --threads 1 -D FUNCTIONAL --top %s %s %s\n"
                     % (top, blackboxes, " ".join(files + models + cells)))
        handle.write("hierarchy -check -top %s\nproc\nwrite_json %s\n" % (top, netlist))
    result = subprocess.run(["yosys", "-q", "-l", log, script], cwd=tree,
                            stdout=subprocess.DEVNULL, stderr=subprocess.DEVNULL)
    if result.returncode != 0:
        fail("Yosys did not read %s, see %s" % (top, log))
    with open(netlist) as handle:
        modules = json.load(handle)["modules"]
    if top not in modules:
        fail("no module %s in %s" % (top, netlist))
    return design, files, Netlist(modules[top])


class Netlist:
    def __init__(self, module):
        self.cells = module["cells"]
        self.netnames = module["netnames"]
        self.names = collections.defaultdict(list)
        for name, net in sorted(self.netnames.items()):
            if net["hide_name"]:
                continue
            bits = net["bits"]
            offset = net.get("offset", 0)
            for position, bit in enumerate(bits):
                index = offset + (len(bits) - 1 - position if net.get("upto") else position)
                if isinstance(bit, int):
                    self.names[bit].append((name, index, len(bits)))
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
            if cell["type"] not in ("$buf", "$pos") or port != "Y":
                break
            bit = cell["connections"]["A"][position]
        return bit

    # Name of a bit, taken in the given scope where the scope has one
    def bit_reference(self, bit, scope):
        choices = self.names.get(bit, [])
        if not choices:
            return None
        name, index, width = min(choices, key=lambda item: (not item[0].startswith(scope), item[0].count("."),
                                                            item[0]))
        return name if width == 1 else "%s[%d]" % (name, index)


def parameter(cell, name):
    return int(cell["parameters"][name], 2)


# Gates and their banks in one netlist
def find_banks(netlist):
    gates = collections.OrderedDict()
    for cell_name, cell in sorted(netlist.cells.items()):
        if cell["type"] == GATE_MODULE:
            connections = cell["connections"]
            for pin in ("clk", "enable", "scan_en", "gclk"):
                if len(connections.get(pin, [])) != 1:
                    fail("clock gate %s has no one-bit pin %s" % (cell_name, pin))
            gates[cell_name] = {"flops": [], "bits": 0, "resets": set(), "files": set()}
    gate_of_clock = {}
    for gate in gates:
        gate_of_clock[netlist.through_buffers(netlist.cells[gate]["connections"]["gclk"][0])] = gate

    for cell_name, cell in sorted(netlist.cells.items()):
        kind = cell["type"]
        if kind in ("$buf", "$pos"):
            continue
        for port, direction in cell.get("port_directions", {}).items():
            if direction != "input":
                continue
            for bit in cell["connections"][port]:
                gate = gate_of_clock.get(netlist.through_buffers(bit))
                if gate is None:
                    continue
                if kind == GATE_MODULE and port == "clk":
                    continue
                if kind not in FLOPS or port != "CLK":
                    fail("the clock of %s drives pin %s of %s (%s)" % (gate, port, cell_name, kind))
                if not parameter(cell, "CLK_POLARITY"):
                    fail("flop %s takes the falling edge of %s" % (cell_name, gate))
                bank = gates[gate]
                bank["flops"].append(cell_name)
                bank["bits"] += len(cell["connections"]["Q"])
                bank["files"].add(cell["attributes"].get("src", "?").split(":")[0])
                for pin, polarity in (("ARST", "ARST_POLARITY"), ("ALOAD", "ALOAD_POLARITY")):
                    if pin in cell["connections"]:
                        bank["resets"].add((cell["connections"][pin][0], parameter(cell, polarity)))
    return gates


# Bank references: every flop of proc is one variable or one element of it, named after it
def bank_references(netlist, gate, bank):
    variables = collections.OrderedDict()
    elements = []
    for cell_name in bank["flops"]:
        if not cell_name.startswith("$driver$"):
            fail("flop %s of %s does not carry the name of its variable" % (cell_name, gate))
        element = cell_name[len("$driver$"):]
        q_bits = netlist.cells[cell_name]["connections"]["Q"]
        variable = None
        for name, _, _ in netlist.names.get(q_bits[0], []):
            if element == name or element.startswith(name + "[") or element.startswith(name + "."):
                if variable is None or len(name) > len(variable):
                    variable = name
        if variable is None:
            fail("flop %s of %s matches no variable" % (cell_name, gate))
        if not set(q_bits) <= set(netlist.netnames[variable]["bits"]):
            fail("flop %s of %s lies outside variable %s" % (cell_name, gate, variable))
        variables[variable] = variables.get(variable, 0) + len(q_bits)
        elements.append((element, len(q_bits)))
    for variable, bits in variables.items():
        width = len(netlist.netnames[variable]["bits"])
        if bits != width:
            fail("%s holds %d of the %d bits of %s" % (gate, bits, width, variable))
    return sorted(elements, key=lambda item: natural_key(item[0]))


def natural_key(text):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", text)]


def reset_terms(netlist, gate, bank, scope):
    terms = []
    for bit, polarity in sorted(bank["resets"], key=str):
        if bit in ("0", "1"):
            if int(bit) == polarity:
                fail("a flop of %s is held in reset for good" % gate)
            continue
        name = netlist.bit_reference(bit, scope)
        if name is None:
            fail("the reset of a flop of %s has no name" % gate)
        terms.append((name, polarity))
    return terms


def scope_of(path):
    return path.rsplit(".", 1)[0] + "." if "." in path else ""


# Gate list against the RTL
def compare(listed, gates):
    problems = []
    for path in listed:
        if path not in gates:
            problems.append("%s is in the gate list but not in the RTL" % path)
    for path in gates:
        if path not in listed:
            problems.append("%s is in the RTL but not in the gate list" % path)
    for path, bank in gates.items():
        if path in listed and not bank["flops"]:
            problems.append("%s clocks no flop" % path)
    for problem in problems:
        print("%s: %s" % (prefix, problem))
    if problems:
        print(prefix)
        sys.exit(1)


def concatenation(parts, indent):
    lines = []
    for position, part in enumerate(parts):
        lines.append("%s%s%s" % (indent, part, "," if position < len(parts) - 1 else ""))
    return "{\n%s\n%s}" % ("\n".join(lines), indent[:-2])


# Observer top for the gate check
def observer(tree, gate_list, work):
    listed = read_gate_list(gate_list)
    _, _, netlist = read_netlist(tree, design_top(tree), work)
    gates = find_banks(netlist)
    compare(listed, gates)

    table = []
    text = ["// Testbench with a monitor on every clock gate bank, written by scripts/gates/banks.py",
            "module e5_acq_gate_tb;", "", "  e5_acq_tb bench ();", ""]
    text.append("  // Coarse gates open on +open_coarse_gates, every other cell gated")
    text.append("  initial begin")
    text.append("    automatic logic open_coarse = $test$plusargs(\"open_coarse_gates\");")
    for path, kind in listed.items():
        value = "open_coarse" if kind == "coarse" else "1'b0"
        text.append("    bench.dut.%s.%s.open = %s;" % (path, CELL, value))
    text.append("  end")
    for number, (path, kind) in enumerate(listed.items()):
        bank = gates[path]
        elements = bank_references(netlist, path, bank)
        scope = scope_of(path)
        terms = reset_terms(netlist, path, bank, scope)
        reset = " || ".join("%sbench.dut.%s" % ("" if polarity else "!", name) for name, polarity in terms)
        parts = ["bench.dut.%s" % element for element, _ in elements]
        text += ["",
                 "  gate_monitor #(.NAME(\"%s\"), .KIND(\"%s\"), .WIDTH(%d)) monitor_%d (" % (path, kind, bank["bits"],
                                                                                            number),
                 "    .clk     (bench.dut.%s.clk)," % path,
                 "    .gclk    (bench.dut.%s.gclk)," % path,
                 "    .latched (bench.dut.%s.%s.latched)," % (path, CELL),
                 "    .reset   (%s)," % (reset or "1'b0"),
                 "    .bank    (%s)" % concatenation(parts, " " * 6),
                 "  );"]
        table.append("%s\t%s\t%d\t%s" % (path, kind, bank["bits"],
                                          " ".join("%s:%d" % (element, width) for element, width in elements)))
    text += ["", "endmodule", ""]
    with open(os.path.join(work, "e5_acq_gate_tb.sv"), "w") as handle:
        handle.write("\n".join(text))
    with open(os.path.join(work, "banks.tsv"), "w") as handle:
        handle.write("\n".join(table) + "\n")


def design_top(tree):
    with open(os.path.join(tree, "design.json")) as handle:
        return json.load(handle)["top"]


def module_of(tree, bank, gate):
    if len(bank["files"]) != 1:
        fail("the bank of %s lies in %s, not in one file" % (gate, ", ".join(sorted(bank["files"]))))
    source = os.path.join(tree, next(iter(bank["files"])))
    with open(source) as handle:
        names = re.findall(r"^\s*module\s+(\w+)", handle.read(), re.M)
    if len(names) != 1:
        fail("%s holds %d modules" % (source, len(names)))
    return names[0]


# SymbiYosys tasks for the gate proof, one for each coarse gate
def proof(tree, gate_list, work):
    listed = read_gate_list(gate_list)
    design, files, netlist = read_netlist(tree, design_top(tree), work)
    gates = find_banks(netlist)
    compare(listed, gates)
    _, models, cells = sources(tree)[1:]

    tasks = []
    for path, kind in listed.items():
        if kind != "coarse":
            continue
        module = module_of(tree, gates[path], path)
        local = path[len(scope_of(path)):]
        _, _, module_netlist = read_netlist(tree, module, work)
        module_gates = find_banks(module_netlist)
        if local not in module_gates:
            fail("no gate %s in module %s" % (local, module))
        bank = module_gates[local]
        if bank["bits"] != gates[path]["bits"]:
            fail("%s has %d bank bits in %s and %d in the top" % (path, bank["bits"], module, gates[path]["bits"]))
        elements = bank_references(module_netlist, local, bank)
        terms = reset_terms(module_netlist, local, bank, "")
        reset = " || ".join("%s%s" % ("" if polarity else "!", name) for name, polarity in terms)
        name = path.replace(".", "_").replace("[", "_").replace("]", "")
        bind = ["// Hold check on the bank of %s, written by scripts/gates/banks.py" % path,
                "bind %s bank_hold_check #(.WIDTH(%d)) %s_hold (" % (module, bank["bits"], local),
                "  .clk     (%s.clk)," % local,
                "  .enable  (%s.enable)," % local,
                "  .scan_en (%s.scan_en)," % local,
                "  .reset   (%s)," % (reset or "1'b0"),
                "  .bank    (%s)" % concatenation([element for element, _ in elements], " " * 4),
                ");", ""]
        with open(os.path.join(work, name + "_bind.sv"), "w") as handle:
            handle.write("\n".join(bind))
        cell = re.sub(r"([\[\]])", r"\\\1", "%s.%s" % (local, CELL))
        inputs = files + models + cells + [os.path.join(HERE, "proof_cells.v"), os.path.join(HERE, "bank_hold_check.sv"),
                                           os.path.join(work, name + "_bind.sv")]
        base = [os.path.basename(item) for item in inputs]
        if len(set(base)) != len(base):
            fail("two proof sources share a file name")
        blackboxes = " ".join("--blackboxed-module %s" % item for item in ["sg13g2_slgcp_1"] + design["macros"])
        slang_files = [item for item in base if item != "proof_cells.v"]
        sby = ["[options]",
               "mode prove",
               "depth %s" % os.environ.get("GATE_PROOF_DEPTH", "6"),
               "multiclock on",
               "timeout %s" % os.environ.get("PROOF_TIMEOUT", "900"),
               "",
               "[engines]",
               "smtbmc z3",
               "",
               "[script]",
               "read_slang --threads 1 -D FUNCTIONAL --top %s %s %s" % (module, blackboxes, " ".join(slang_files)),
               "read_verilog -sv proof_cells.v",
               "select -assert-count 1 %s/%s" % (module, cell),
               "chtype -set gate_latch t:sg13g2_slgcp_1",
               "chtype -set gate_open %s/%s" % (module, cell),
               "hierarchy -check -top %s" % module,
               "flatten",
               "prep -top %s" % module,
               "select -assert-count 1 t:$check",
               "",
               "[files]"] + inputs + [""]
        with open(os.path.join(work, name + ".sby"), "w") as handle:
            handle.write("\n".join(sby))
        tasks.append("%s\t%s\t%s\t%d" % (name, path, module, bank["bits"]))
    if not tasks:
        fail("the gate list has no coarse gate")
    with open(os.path.join(work, "tasks.tsv"), "w") as handle:
        handle.write("\n".join(tasks) + "\n")


if __name__ == "__main__":
    if len(sys.argv) != 5 or sys.argv[1] not in ("observer", "proof"):
        sys.exit("usage: banks.py observer|proof TREE GATE_LIST WORK_DIR")
    mode, tree_dir, list_file, work_dir = sys.argv[1:]
    if mode == "proof":
        prefix = "GATE PROOF FAIL"
    os.makedirs(work_dir, exist_ok=True)
    (observer if mode == "observer" else proof)(os.path.abspath(tree_dir), os.path.abspath(list_file),
                                                os.path.abspath(work_dir))
