"""Copy a flat netlist with one output port inverted: a bad input for the equivalence jobs.

The cell output that drives the port is moved to a new net, and an inverter drives the port from it.
"""
import re
import sys

source, target, port = sys.argv[1], sys.argv[2], sys.argv[3]
text = open(source).read()

drivers = list(re.finditer(r"\.Y\(\s*" + re.escape(port) + r"\s*\)", text))
if len(drivers) != 1:
    sys.exit(f"netlist_bad: {len(drivers)} cell outputs drive {port}, one expected")
bad_net = port + "_bad"
driver = drivers[0]
text = text[:driver.start()] + f".Y({bad_net})" + text[driver.end():]

# the new net is declared ahead of its first use, just after the module header
header_end = text.index(");", text.index("module")) + 2
text = text[:header_end] + f"\n  wire {bad_net};" + text[header_end:]
end = text.rindex("endmodule")
text = text[:end] + f"  INVx1_ASAP7_75t_L {port}_bad_inv (.A({bad_net}), .Y({port}));\n" + text[end:]
open(target, "w").write(text)
print(f"netlist_bad: {port} is inverted")
