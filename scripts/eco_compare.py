#!/usr/bin/env python3
"""ECO report: cells, nets and slack before and after."""

import argparse
import re
import sys


def fail(message):
    print(f"eco_compare: FAIL, {message}", flush=True)
    sys.exit(1)


def read_def(path):
    """Components by name, and each net's text, from a DEF."""
    components = {}
    nets = {}
    section = None
    current = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS "):
                section = "components"
                continue
            if line.startswith("NETS "):
                section = "nets"
                continue
            if line.startswith("END "):
                section = None
                continue
            if section == "components":
                match = re.match(r"\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", line)
                if match:
                    name, cell, x, y, orient = match.groups()
                    components[name] = (cell, int(x), int(y), orient)
                elif line.strip().startswith("- "):
                    fail(f"unparsed component line in {path}: {line.strip()}")
            elif section == "nets":
                if line.startswith("    - "):
                    current = line.split()[1]
                    nets[current] = [line]
                elif current is not None:
                    nets[current].append(line)
    if not components or not nets:
        fail(f"{path} has no components or no nets")
    return components, nets


parser = argparse.ArgumentParser()
parser.add_argument("--before", required=True, help="routed DEF before the ECO")
parser.add_argument("--after", required=True, help="routed DEF after the ECO")
parser.add_argument("--edits", required=True, help="the ECO stage's list of edits")
parser.add_argument("--timing", action="append", default=[], help="slack files of flow/eco1_timing.tcl")
args = parser.parse_args()

before_cells, before_nets = read_def(args.before)
after_cells, after_nets = read_def(args.after)

# Count cells added, removed, resized and moved
added = sorted(set(after_cells) - set(before_cells))
removed = sorted(set(before_cells) - set(after_cells))
resized = sorted(name for name in set(before_cells) & set(after_cells)
                 if before_cells[name][0] != after_cells[name][0])
moved = sorted(name for name in set(before_cells) & set(after_cells)
               if before_cells[name][1:] != after_cells[name][1:])
rerouted = sorted(name for name in set(before_nets) | set(after_nets)
                  if before_nets.get(name) != after_nets.get(name))

print("# ECO report of release 1.1")
print()
print("## Edits")
with open(args.edits) as handle:
    for line in handle:
        print(line.rstrip())
print()
print("## Cells and nets, routed DEF before and after")
print(f"cells before {len(before_cells)}, after {len(after_cells)}")
print(f"cells added {len(added)}, removed {len(removed)}, resized {len(resized)}, moved {len(moved)}")
for kind, names in (("added", added), ("removed", removed), ("resized", resized), ("moved", moved)):
    for name in names[:20]:
        print(f"  {kind} {name}")
print(f"nets rerouted {len(rerouted)}: {' '.join(rerouted)}")

# Pair the slack of each mode, corner and clock
print()
print("## Slack in ps, worst of each capturing clock, flow extraction")
slack = {}
for path in args.timing:
    with open(path) as handle:
        for line in handle:
            match = re.match(r"(before|after)\s+(\S+)\s+(SS|FF)\s+(\S+)\s+setup\s+(\S+)( ps)?\s+hold\s+(\S+)", line)
            if not match:
                fail(f"unparsed slack line in {path}: {line.strip()}")
            label, mode, corner, clock, setup, _, hold = match.groups()
            slack[(mode, corner, clock, label)] = (setup, hold)
if not slack:
    fail("no slack figures")
keys = sorted({key[:3] for key in slack})
print(f"{'mode':8} {'corner':6} {'clock':9} {'setup before':>13} {'setup after':>12} {'hold before':>12} {'hold after':>11}")
for mode, corner, clock in keys:
    if (mode, corner, clock, "before") not in slack or (mode, corner, clock, "after") not in slack:
        fail(f"{mode} {corner} {clock} lacks a before or after figure")
    setup_before, hold_before = slack[(mode, corner, clock, "before")]
    setup_after, hold_after = slack[(mode, corner, clock, "after")]
    print(f"{mode:8} {corner:6} {clock:9} {setup_before:>13} {setup_after:>12} {hold_before:>12} {hold_after:>11}")
