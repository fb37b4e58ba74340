"""Copy a layout netlist without its scan_out port, which the reference lacks."""
import re
import sys

source, target = sys.argv[1:3]
text = open(source).read()
header_end = text.index(");")
header = re.sub(r",\s*scan_out\b", "", text[:header_end])
body, count = re.subn(r"^(\s*)output(\s*\[\d+:\d+\]\s*scan_out;)", r"\1wire\2", text[header_end:], flags=re.M)
if count != 1:
    sys.exit(f"{source}: no scan_out output declaration")
open(target, "w").write(header + body)
