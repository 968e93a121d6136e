#!/usr/bin/env python3
# ============================================================================
# compare_logs.py : beat-for-beat port log comparison
# ============================================================================

import argparse
import re
import sys
from pathlib import Path

# Link beats: address, data, byte enables, command, tag, last
# AHB transfers: direction, address, data, response
LOG_LINE = re.compile(r"LOG (?:(?P<link>(?:mst|tgt)[0-3]_(?:req|cpl)) (?P<cycle>\d+) "
                      r"(?P<beat>[0-9a-f]{8} [0-9a-f]{16} [0-9a-f]{2} [0-9a-f] [0-7] [01])"
                      r"|(?P<bus>ahb) (?P<bus_cycle>\d+) (?P<transfer>[WR] [0-9a-f]{3} [0-9a-f]{8} [01]))")
VERDICT = re.compile(r"^BENCH (PASS|FAIL)\b", re.M)


def read_log(path):
    """Beats of each link in order, the unparsed LOG lines, and whether the run ended."""
    links = {}
    unparsed = []
    text = path.read_text(errors="replace")
    for number, line in enumerate(text.splitlines(), 1):
        if not line.startswith("LOG"):
            continue
        match = LOG_LINE.fullmatch(line.rstrip())
        if not match:
            unparsed.append(f"{path}:{number}: {line.strip()}")
            continue
        if match["link"]:
            entry = (match["link"], int(match["cycle"]), match["beat"])
        else:
            entry = (match["bus"], int(match["bus_cycle"]), match["transfer"])
        links.setdefault(entry[0], []).append((number, entry[1:]))
    return links, unparsed, bool(VERDICT.search(text))


def show(entry):
    if entry is None:
        return "no beat"
    line, (cycle, beat) = entry
    return f"cycle {cycle} {beat} (line {line})"


parser = argparse.ArgumentParser(description="Compares the LOG lines of two sets of bench runs.")
parser.add_argument("reference", type=Path, help="folder of the reference netlist's runs")
parser.add_argument("netlist", type=Path, help="folder of the IHP netlist's runs")
parser.add_argument("--pattern", default="run.*.log", help="file names of the runs")
parser.add_argument("--most", type=int, default=12, help="differences to list")
options = parser.parse_args()

# ----------------------------------------------------------------------------
# Runs on each side
# ----------------------------------------------------------------------------
problems = []
sides = {}
for side in (options.reference, options.netlist):
    if not side.is_dir():
        problems.append(f"no folder {side}")
        sides[side] = {}
        continue
    sides[side] = {path.name: path for path in sorted(side.glob(options.pattern))}
    if not sides[side]:
        problems.append(f"no run matching {options.pattern} in {side}")

reference_runs = sides[options.reference]
netlist_runs = sides[options.netlist]
for name in sorted(reference_runs.keys() - netlist_runs.keys()):
    problems.append(f"{name}: run only in {options.reference}")
for name in sorted(netlist_runs.keys() - reference_runs.keys()):
    problems.append(f"{name}: run only in {options.netlist}")

# ----------------------------------------------------------------------------
# Beats of each run, link by link
# ----------------------------------------------------------------------------
compared = 0
beats = 0
for name in sorted(reference_runs.keys() & netlist_runs.keys()):
    reference, reference_unparsed, reference_ended = read_log(reference_runs[name])
    netlist, netlist_unparsed, netlist_ended = read_log(netlist_runs[name])
    problems += [f"unparsed LOG line {line}" for line in reference_unparsed + netlist_unparsed]
    for path, ended in ((reference_runs[name], reference_ended), (netlist_runs[name], netlist_ended)):
        if not ended:
            problems.append(f"{path}: no BENCH verdict, so the run did not end")
    for path, links in ((reference_runs[name], reference), (netlist_runs[name], netlist)):
        if not links:
            problems.append(f"{path}: no LOG line")
    compared += 1

    for link in sorted(reference.keys() | netlist.keys()):
        expected = reference.get(link, [])
        found = netlist.get(link, [])
        for index in range(max(len(expected), len(found))):
            left = expected[index] if index < len(expected) else None
            right = found[index] if index < len(found) else None
            if left is None or right is None or left[1] != right[1]:
                problems.append(f"{name} {link} beat {index}: reference {show(left)}, netlist {show(right)}")
                break
        beats += min(len(expected), len(found))

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
for problem in problems[:options.most]:
    print(f"  {problem}")
if len(problems) > options.most:
    print(f"  and {len(problems) - options.most} more")

if problems:
    print(f"LOG COMPARE FAIL: {len(problems)} fault{'s' * (len(problems) > 1)} over {compared} "
          f"run{'s' * (compared != 1)} ({options.reference} against {options.netlist})")
    sys.exit(1)
print(f"LOG COMPARE PASS: {compared} runs, {beats} beats equal on every link "
      f"({options.reference} against {options.netlist})")
