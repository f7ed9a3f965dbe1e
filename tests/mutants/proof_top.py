"""Proof top for tests/mutants/prove: the miter on shared inputs, its trigger never high.

Usage: proof_top.py PORTS [RULES]
PORTS is the port list of the miter as yosys portlist writes it (inputs in_NAME, output
trigger), RULES an optional module of assumptions on clk, pclk, rst_n, presetn and test_mode.
"""
import sys

ports = []
for line in open(sys.argv[1]):
    words = line.split()
    if len(words) == 3 and words[0] == "input" and words[2].startswith("in_"):
        ports.append((words[1], words[2][3:]))
rules = sys.argv[2] if len(sys.argv) > 2 else ""

# Escaped names, since cut points carry the instance name (u_fft.out_valid)
def name(text):
    return "\\%s " % text

print("module proof_top (")
print(",\n".join("  input %s %s" % (width, name(port)) for width, port in ports))
print(");")
print("  wire trigger;")
connections = ["    .%s(%s)" % (name("in_" + port), name(port)) for _, port in ports]
connections.append("    .trigger(trigger)")
print("  miter u_miter (\n%s\n  );" % ",\n".join(connections))
if rules:
    print("  %s u_rules (.clk(clk), .pclk(pclk), .rst_n(rst_n), .presetn(presetn), "
          ".test_mode(test_mode));" % rules)
print("  always @* assert (!trigger);")
print("endmodule")
