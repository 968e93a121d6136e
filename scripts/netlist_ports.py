#!/usr/bin/env python3
# ============================================================================
# netlist_ports.py : testbench signals for a netlist's ports
# ============================================================================

import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("--top", default="cerium_xbar")
parser.add_argument("--declarations", required=True)
parser.add_argument("--connections", required=True)
arguments = parser.parse_args()

try:
    text = open(arguments.netlist).read()
except OSError as error:
    sys.exit(f"netlist_ports: {error}")

# ----------------------------------------------------------------------------
# Top module ports
# ----------------------------------------------------------------------------
start = re.search(r"\bmodule\s+" + re.escape(arguments.top) + r"\b", text)
if not start:
    sys.exit(f"netlist_ports: no module {arguments.top} in {arguments.netlist}")
end = text.find("endmodule", start.end())
body = text[start.end():end]

# A port is a bus (input [31:0] name), a scalar, or one bit of a bus that
# synthesis split into its own escaped port
declaration = re.compile(r"^\s*(input|output)\s+(?:\[(\d+):0\]\s+)?(\\\S+|[A-Za-z_]\w*)\s*;", re.M)
bit_name    = re.compile(r"^\\?([A-Za-z_]\w*)\[(\d+)\]$")

ports = []
width = {}
direction = {}
for match in declaration.finditer(body):
    port = match.group(3)
    name = port.lstrip("\\")
    direction_name = match.group(1)
    if match.group(2) is not None:
        ports.append((port, name, "bus"))
        direction[name] = direction_name
        width[name] = int(match.group(2)) + 1
        continue
    bit = bit_name.match(port)
    base = bit.group(1) if bit else name
    index = int(bit.group(2)) if bit else None
    ports.append((port, base, index))
    direction[base] = direction_name
    if index is not None:
        width[base] = max(width.get(base, 0), index + 1)
    else:
        width.setdefault(base, 0)

if not ports:
    sys.exit(f"netlist_ports: no ports found in {arguments.top}")

# ----------------------------------------------------------------------------
# Declarations and connections
# ----------------------------------------------------------------------------
# Inputs start at 0, so every pin that the testbench leaves alone is known.
with open(arguments.declarations, "w") as out:
    for base in sorted(width):
        bits = f"[{width[base] - 1}:0] " if width[base] else ""
        if direction[base] == "input":
            out.write(f"logic {bits}{base} = '0;\n")
        else:
            out.write(f"wire  {bits}{base};\n")

with open(arguments.connections, "w") as out:
    lines = []
    for port, base, index in ports:
        signal = f"{base}[{index}]" if index not in (None, "bus") else base
        if port.startswith("\\"):
            lines.append(f"    .{port} ({signal})")
        else:
            lines.append(f"    .{port}({signal})")
    out.write(",\n".join(lines) + "\n")

print(f"netlist_ports: {len(ports)} pins in {len(width)} ports of {arguments.top}")
