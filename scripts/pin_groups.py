#!/usr/bin/env python3
"""Pin groups of a routed DEF, as the integration guide's pin tables give them.

For each group of ports this prints the edge, the number of input and output
pins and the span of the pin centres along the edge (x on the north and
south edges, y on the west edge), in um. A pin that falls in no group, or in
more than one, is an error, and so is an edge that does not hold its groups.
"""

import argparse
import re
import sys

# (edge, group, port name patterns) in the order of the integration guide
GROUPS = [
    ("north", "Reference request", [r"ref_req_(valid|ready|data\[\d+\])"]),
    ("north", "Reference response", [r"ref_rsp_(valid|ready|last|data\[\d+\]|id\[\d+\])"]),
    ("north", "Intra neighbor response", [r"ngb_rsp_(valid|ready|data\[\d+\])"]),
    ("north", "Intra neighbor request", [r"ngb_req_(valid|ready|column\[\d+\])"]),
    ("north", "Reconstructed macroblocks",
     [r"rec_(valid|ready|kind|last|data\[\d+\]|slot\[\d+\]|mb_x\[\d+\]|mb_y\[\d+\])"]),
    ("north", "Deblock read response", [r"dbk_rsp_(valid|ready|last|data\[\d+\])"]),
    ("north", "Deblock write", [r"dbk_wr_(valid|ready|last|column\[\d+\]|data\[\d+\])"]),
    ("north", "Deblock read request", [r"dbk_rd_(valid|ready|column\[\d+\])"]),
    ("south", "R", [r"axi_r(valid|ready|last|data\[\d+\]|resp\[\d+\])"]),
    ("south", "W", [r"axi_w(valid|ready|last|data\[\d+\])"]),
    ("south", "AW", [r"axi_aw(valid|ready|id\[\d+\]|addr\[\d+\])"]),
    ("south", "B", [r"axi_b(valid|ready|id\[\d+\]|resp\[\d+\])"]),
    ("south", "AR", [r"axi_ar(valid|ready|addr\[\d+\])"]),
    ("south", "Fixed fields",
     [r"axi_arid\[\d+\]", r"axi_ar(len|size|burst)\[\d+\]", r"axi_aw(len|size|burst)\[\d+\]",
      r"axi_wstrb\[\d+\]"]),
    ("south", "Read ID", [r"axi_rid\[\d+\]"]),
    ("south", "PLL clocks", [r"pclk", r"mclk"]),
    ("west", "APB", [r"apb_(psel|penable|pwrite|pready|pslverr|irq|paddr\[\d+\]|pwdata\[\d+\]|prdata\[\d+\])"]),
    ("west", "APB clock and reset", [r"apb_clk", r"apb_rst_n"]),
    ("west", "Pixel reset", [r"pclk_rst_n"]),
    ("west", "Scan inputs", [r"scan_in\[\d+\]"]),
    ("west", "Scan outputs", [r"scan_out\[\d+\]"]),
    ("west", "Test controls and clock", [r"scan_en", r"test_mode", r"scan_clk"]),
    ("west", "Memory reset", [r"mclk_rst_n"]),
]

PIN = re.compile(r"^\s*- (\S+) \+ NET \S+ .*\+ DIRECTION (\w+)")
LAYER = re.compile(r"\+ LAYER (\w+)")
PLACED = re.compile(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)")
UNITS = re.compile(r"^UNITS DISTANCE MICRONS (\d+) ;")
DIE = re.compile(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;")


def read_pins(path):
    units = die = None
    pins = {}
    current = None
    in_pins = False
    with open(path) as f:
        for line in f:
            if not in_pins:
                if m := UNITS.match(line):
                    units = int(m.group(1))
                elif m := DIE.match(line):
                    die = tuple(int(v) for v in m.groups())
                elif line.startswith("PINS "):
                    in_pins = True
                continue
            if line.startswith("END PINS"):
                break
            if m := PIN.match(line):
                current = m.group(1)
                pins[current] = {"dir": m.group(2), "layer": None, "at": None}
            elif current is not None:
                if (m := LAYER.search(line)) and pins[current]["layer"] is None:
                    pins[current]["layer"] = m.group(1)
                if m := PLACED.search(line):
                    pins[current]["at"] = (int(m.group(1)), int(m.group(2)))
    if units is None or die is None or not pins:
        sys.exit(f"pin_groups: no UNITS, DIEAREA or PINS section in {path}")
    return units, die, pins


def edge_of(at, die):
    x, y = at
    if y == die[3] - 42 or y == die[3]:
        return "north"
    if y == die[1] + 42 or y == die[1]:
        return "south"
    if x == die[0] + 42 or x == die[0]:
        return "west"
    if x == die[2] - 42 or x == die[2]:
        return "east"
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    args = parser.parse_args()
    units, die, pins = read_pins(args.def_file)
    signal = {n: p for n, p in pins.items() if n not in ("VDD", "VSS")}
    errors = []
    members = {g: [] for _, g, _ in GROUPS}
    for name, pin in sorted(signal.items()):
        hits = [g for _, g, pats in GROUPS if any(re.fullmatch(p, name) for p in pats)]
        if len(hits) != 1:
            errors.append(f"{name}: in {len(hits)} groups")
            continue
        if pin["at"] is None:
            errors.append(f"{name}: not placed")
            continue
        members[hits[0]].append(name)
    for edge, group, _ in GROUPS:
        names = members[group]
        if not names:
            errors.append(f"{group}: no pin")
            continue
        ins = sum(signal[n]["dir"] == "INPUT" for n in names)
        outs = sum(signal[n]["dir"] == "OUTPUT" for n in names)
        layers = sorted({signal[n]["layer"] for n in names})
        for n in names:
            e = edge_of(signal[n]["at"], die)
            if e != edge:
                errors.append(f"{n}: on the {e} edge, its group {group} on the {edge} edge")
        axis = 1 if edge in ("west", "east") else 0
        pos = sorted(signal[n]["at"][axis] / units for n in names)
        span = f"{pos[0]:.3f} to {pos[-1]:.3f}" if len(pos) > 1 else f"{pos[0]:.3f}"
        if 1 < len(names) <= 3:
            span += " (" + ", ".join(f"{n} {signal[n]['at'][axis] / units:.3f}" for n in sorted(names)) + ")"
        print(f"{edge:6s} {group:28s} {ins:4d} / {outs:<4d} {'/'.join(layers):6s} {span}")
    for edge in ("north", "south", "west", "east"):
        n = sum(1 for p in signal.values() if p["at"] and edge_of(p["at"], die) == edge)
        print(f"{edge:6s} pins {n}")
    if errors:
        for e in errors:
            print(f"pin_groups: {e}", file=sys.stderr)
        sys.exit(1)


if __name__ == "__main__":
    main()
