#!/usr/bin/env python3
"""Take an output port off the top module of a netlist, leaving its net as a wire."""
import re
import sys

netlist, port, out = sys.argv[1], sys.argv[2], sys.argv[3]
text = open(netlist).read()

header_end = text.index(");")
header = text[:header_end]
names = [name.strip() for name in header[header.index("(") + 1:].split(",")]
if port not in names:
    sys.exit(f"strip_port: {port} is not a port of the top module")
names.remove(port)
header = header[:header.index("(") + 1] + ",\n    ".join(names)

body = text[header_end:]
body, count = re.subn(rf"^(\s*)output(\s+\[\d+:\d+\])?\s+{re.escape(port)};", rf"\1wire\2 {port};", body, count=1, flags=re.M)
if count != 1:
    sys.exit(f"strip_port: no output declaration of {port}")

open(out, "w").write(header + body)
