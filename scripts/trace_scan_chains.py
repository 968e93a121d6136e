#!/usr/bin/env python3
# ============================================================================
# trace_scan_chains.py : scan chains traced from scan_out to scan_in
# ============================================================================

import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("--top", default="cerium_xbar")
parser.add_argument("--chains", type=int, default=16)
parser.add_argument("--report", default="")
parser.add_argument("--include", required=True)
arguments = parser.parse_args()

def fail(message):
    print(f"trace_scan_chains: {message}")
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
flops  = {}
for statement in body.split(";"):
    assignment = assign_statement.match(statement)
    if assignment:
        driver[plain(assignment.group(1))] = ("assign", "assign", "Y", {"A": plain(assignment.group(2))})
        continue
    instance = instance_statement.match(statement)
    if not instance or instance.group(1) in ("input", "output", "wire", "reg"):
        continue
    cell, name = instance.group(1), plain(instance.group(2))
    pins = {pin: plain(net) for pin, net in pin_connection.findall(instance.group(3)) if net}
    if "SCD" in pins:
        flops[name] = pins
    for pin in output_pins & pins.keys():
        driver[pins[pin]] = (cell, name, pin, pins)

# ----------------------------------------------------------------------------
# Backward trace of each chain
# ----------------------------------------------------------------------------
buffer_cell   = re.compile(r"^sg13g2_(buf|dlygate)\w*$")
inverter_cell = re.compile(r"^sg13g2_inv_\d+$")

chains   = []
on_chain = {}
for index in range(arguments.chains):
    net = f"scan_out[{index}]"
    members = []
    inverted = False
    seen = set()
    while net != f"scan_in[{index}]":
        if net in seen:
            fail(f"chain {index}: loop at net {net}")
        seen.add(net)
        if re.fullmatch(r"scan_in\[\d+\]", net):
            fail(f"chain {index}: reaches {net}")
        if net not in driver:
            fail(f"chain {index}: net {net} has no traceable driver")
        cell, name, pin, pins = driver[net]
        if name in flops and pin == "Q":
            if name in on_chain:
                fail(f"chain {index}: {name} is already on chain {on_chain[name]}")
            on_chain[name] = index
            members.append(name)
            net = pins["SCD"]
        elif (cell == "assign" or buffer_cell.match(cell)) and "A" in pins:
            net = pins["A"]
        elif inverter_cell.match(cell) and "A" in pins:
            inverted = not inverted
            net = pins["A"]
        else:
            fail(f"chain {index}: net {net} is driven by {cell} {name} pin {pin}")
    if not members:
        fail(f"chain {index}: no flip-flop between scan_in and scan_out")
    members.reverse()
    chains.append((members, inverted))

unchained = sorted(set(flops) - set(on_chain))
if unchained:
    fail(f"{len(unchained)} scan flip-flops on no chain, first {unchained[0]}")

# ----------------------------------------------------------------------------
# Cross-check with the stitching report
# ----------------------------------------------------------------------------
if arguments.report:
    try:
        lines = open(arguments.report).read().splitlines()
    except OSError as error:
        fail(str(error))
    reported = {}
    for line in lines:
        row = re.fullmatch(r"chain\s+(\d+)\s+(\d+) flops\s+(\S+) \.\. (\S+)", line.strip())
        if not row:
            fail(f"unparsed report line: {line}")
        reported[int(row.group(1))] = (int(row.group(2)), row.group(3).replace("\\", ""),
                                       row.group(4).replace("\\", ""))
    for index, (members, inverted) in enumerate(chains):
        if index not in reported:
            fail(f"chain {index} is missing from {arguments.report}")
        expected = (len(members), members[0], members[-1])
        if reported[index] != expected:
            fail(f"chain {index}: netlist {expected} against report {reported[index]}")

# ----------------------------------------------------------------------------
# Chain table and testbench parameters
# ----------------------------------------------------------------------------
for index, (members, inverted) in enumerate(chains):
    polarity = "inverted" if inverted else "true"
    print(f"chain {index:2d}  {len(members):5d} flops  {polarity:8s}  {members[0]} .. {members[-1]}")
print(f"{len(on_chain)} scan flip-flops on {len(chains)} chains")

lengths   = ", ".join(str(len(members)) for members, inverted in chains)
polarity  = ", ".join("1'b1" if inverted else "1'b0" for members, inverted in chains)
with open(arguments.include, "w") as out:
    out.write(f"localparam int CHAINS = {len(chains)};\n")
    out.write(f"localparam int CHAIN_LENGTH [CHAINS] = '{{{lengths}}};\n")
    out.write(f"localparam bit CHAIN_INVERTED [CHAINS] = '{{{polarity}}};\n")
