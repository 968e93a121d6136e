#!/usr/bin/env python3
# ============================================================================
# scan_description.py : scan chain table of the hand-off netlist
# ============================================================================

import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("--top", required=True)
parser.add_argument("--chains", type=int, required=True)
parser.add_argument("--clock-ports", nargs="+", required=True)
parser.add_argument("--out", required=True)
arguments = parser.parse_args()


def fail(message):
    print(f"scan_description: {message}")
    sys.exit(1)


try:
    text = open(arguments.netlist).read()
except OSError as error:
    fail(str(error))

start = re.search(r"\bmodule\s+" + re.escape(arguments.top) + r"\b", text)
if not start:
    fail(f"no module {arguments.top} in {arguments.netlist}")
body = text[start.end():text.find("endmodule", start.end())]


def plain(name):
    return name.strip().lstrip("\\").strip()


# ----------------------------------------------------------------------------
# Drivers of every net
# ----------------------------------------------------------------------------
instance_statement = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_]\w*)\s*\((.*)\)\s*$", re.S)
pin_connection     = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^(){}\s]+)?\s*\)")
assign_statement   = re.compile(r"^\s*assign\s+(\\\S+\s|\S+)\s*=\s*(\\\S+\s|\S+)\s*$", re.S)
output_pins        = {"X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO"}

driver = {}
flops  = set()
for statement in body.split(";"):
    assignment = assign_statement.match(statement)
    if assignment:
        driver[plain(assignment.group(1))] = ("assign", "assign", "Y", {"A": plain(assignment.group(2))})
        continue
    instance = instance_statement.match(statement)
    if not instance or instance.group(1) in ("input", "output", "inout", "wire", "reg"):
        continue
    cell, name = instance.group(1), plain(instance.group(2))
    pins = {pin: plain(net) for pin, net in pin_connection.findall(instance.group(3)) if net}
    if "SCD" in pins:
        flops.add(name)
    for pin in output_pins & pins.keys():
        driver[pins[pin]] = (cell, name, pin, pins)

pass_cell = re.compile(r"^sg13g2_(buf|dlygate|inv)\w*$")


# Back from a net through buffers and inverters to a scan flop's Q or a port
def source_of(net, stop):
    seen = set()
    inverted = False
    while net not in stop:
        if net in seen or net not in driver:
            return None
        seen.add(net)
        cell, name, pin, pins = driver[net]
        if name in flops and pin == "Q":
            return ("flop", name, pins, inverted)
        if (cell == "assign" or pass_cell.match(cell)) and "A" in pins:
            inverted ^= "_inv_" in cell
            net = pins["A"]
        elif pin == "GCLK" and "CLK" in pins:
            net = pins["CLK"]
        else:
            return None
    return ("port", net, None, inverted)


# ----------------------------------------------------------------------------
# Chains, from scan_out back to scan_in
# ----------------------------------------------------------------------------
rows = []
for index in range(arguments.chains):
    scan_in, scan_out = f"scan_in[{index}]", f"scan_out[{index}]"
    members = []
    inverted = False
    net = scan_out
    while True:
        found = source_of(net, {scan_in})
        if found is None:
            fail(f"chain {index}: net {net} has no traceable driver")
        kind, name, pins, inversion = found
        inverted ^= inversion
        if kind == "port":
            break
        if len(members) > len(flops):
            fail(f"chain {index}: loop at {name}")
        members.append((name, pins))
        net = pins["SCD"]
    if not members:
        fail(f"chain {index}: no flip-flop between {scan_in} and {scan_out}")
    members.reverse()

    clocks = set()
    for name, pins in members:
        found = source_of(pins.get("CLK", ""), set(arguments.clock_ports))
        if found is None or found[0] != "port":
            fail(f"chain {index}: the clock of {name} comes from no clock port")
        clocks.add(found[1])
    if len(clocks) != 1:
        fail(f"chain {index}: flip-flops on the clocks {sorted(clocks)}")
    polarity = "inverted" if inverted else "true"
    rows.append((index, len(members), scan_in, scan_out, clocks.pop(), polarity, members[0][0], members[-1][0]))

# ----------------------------------------------------------------------------
# Table
# ----------------------------------------------------------------------------
with open(arguments.out, "w") as out:
    out.write(f"# Scan chains of {arguments.top}, written by flow/scan_description.py from\n")
    out.write(f"# {arguments.netlist.split('/')[-1]}. The first register takes scan_in, and the last drives scan_out.\n")
    out.write(f"# {'chain':>5}  {'length':>6}  {'scan input':<13} {'scan output':<13} {'clock':<11} {'polarity':<9} first register .. last register\n")
    for index, length, scan_in, scan_out, clock, polarity, first, last in rows:
        out.write(f"  {index:5d}  {length:6d}  {scan_in:<13} {scan_out:<13} {clock:<11} {polarity:<9} {first} .. {last}\n")
print(f"{sum(row[1] for row in rows)} scan flip-flops on {len(rows)} chains, written to {arguments.out}")
