"""Copy a flat netlist with the scan_out port turned into a plain wire."""
import re
import sys

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()

header = re.search(r"module\s+tsu\s*\((.*?)\);", text, re.S)
if not header:
    sys.exit("drop_scan_outputs: no module tsu header")
ports = [port.strip() for port in header.group(1).split(",")]
kept = [port for port in ports if port != "scan_out"]
if len(kept) != len(ports) - 1:
    sys.exit("drop_scan_outputs: scan_out is not a port")
text = text[:header.start(1)] + ", ".join(kept) + text[header.end(1):]

text, count = re.subn(r"\boutput\s+(\[15:0\]\s+)scan_out\s*;", r"wire \1scan_out;", text)
if count != 1:
    sys.exit("drop_scan_outputs: no output declaration of scan_out")
open(target, "w").write(text)
