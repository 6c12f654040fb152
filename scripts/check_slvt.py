#!/usr/bin/env python3
"""SLVT share of the standard cells."""

import argparse
import collections
import os
import re
import sys

SLVT_LIMIT = 35.0
FLAVOURS = (("_ASAP7_75t_SL", "SLVT"), ("_ASAP7_75t_L", "LVT"), ("_ASAP7_75t_R", "RVT"))
PHYSICAL = re.compile(r"^(FILLER|FILLERxp5|TAPCELL|TAPCELL_WITH_FILLER|DECAP)")
MACROS = ("fakeram7_256x256", "fakeram_256x64", "fakeregfile_128x64")
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "assign",
            "supply0", "supply1", "tri", "parameter", "localparam"}


def flavour(master):
    for suffix, name in FLAVOURS:
        if master.endswith(suffix):
            return name
    return None


def def_masters(path):
    counts = collections.Counter()
    inside = False
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "COMPONENTS":
                inside = True
            elif words[0] == "END" and len(words) > 1 and words[1] == "COMPONENTS":
                return counts
            elif inside and words[0] == "-":
                counts[words[2]] += 1
    raise SystemExit(f"check_slvt: FAIL, no COMPONENTS section in {path}")


def verilog_masters(path, top):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)

    # Count the instances in each module
    modules = {}
    for match in re.finditer(r"\bmodule\s+(\\\S+|\w+)(.*?)\bendmodule\b", text, re.S):
        counts = collections.Counter()
        for instance in re.finditer(r"(?:^|;)\s*(\\\S+|[A-Za-z_][\w$]*)\s+(?:#\s*\(.*?\)\s*)?(\\\S+|[A-Za-z_][\w$]*)\s*\(",
                                    match.group(2), re.S):
            if instance.group(1) not in KEYWORDS:
                counts[instance.group(1)] += 1
        modules[match.group(1)] = counts
    if not modules:
        raise SystemExit(f"check_slvt: FAIL, no module in {path}")

    # Flatten from the top module
    if top is None:
        used = {master for counts in modules.values() for master in counts}
        tops = [name for name in modules if name not in used]
        if len(tops) != 1:
            raise SystemExit(f"check_slvt: FAIL, top module unclear ({', '.join(tops)}), give --top")
        top = tops[0]
    if top not in modules:
        raise SystemExit(f"check_slvt: FAIL, no module {top} in {path}")
    print(f"check_slvt: top module {top}, {len(modules)} modules", flush=True)

    def flatten(name):
        total = collections.Counter()
        for master, count in modules[name].items():
            if master in modules:
                for leaf, leaf_count in flatten(master).items():
                    total[leaf] += count * leaf_count
            else:
                total[master] += count
        return total

    return flatten(top)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="placed DEF or Verilog netlist")
    parser.add_argument("--top", help="top module of a Verilog netlist")
    parser.add_argument("--limit", type=float, default=SLVT_LIMIT,
                        help="SLVT limit in percent, lowered only to see the check fail")
    args = parser.parse_args()
    if args.limit != SLVT_LIMIT:
        print(f"check_slvt: limit overridden to {args.limit}%, not the specification's {SLVT_LIMIT}%", flush=True)

    # Read the masters
    print(f"check_slvt: reading {args.netlist}", flush=True)
    if not os.path.isfile(args.netlist):
        raise SystemExit(f"check_slvt: FAIL, no file {args.netlist}")
    if args.netlist.endswith(".def"):
        masters = def_masters(args.netlist)
    else:
        masters = verilog_masters(args.netlist, args.top)

    # Sort the cells by flavour
    shares = collections.Counter()
    physical = 0
    macros = 0
    unknown = collections.Counter()
    for master, count in masters.items():
        if master in MACROS:
            macros += count
        elif PHYSICAL.match(master):
            physical += count
        elif flavour(master):
            shares[flavour(master)] += count
        else:
            unknown[master] += count
    cells = sum(shares.values())
    print(f"check_slvt: {cells} cells counted, {physical} fill, tap and decap cells and {macros} macros left out",
          flush=True)

    # Report the shares
    failed = False
    for master, count in sorted(unknown.items()):
        print(f"FAIL  unclassified master {master} ({count} cells)")
        failed = True
    if cells == 0:
        print("FAIL  no standard cell found")
        sys.exit(1)
    print(f"{'flavour':8} {'cells':>8} {'share':>7}")
    for _, name in FLAVOURS:
        print(f"{name:8} {shares[name]:8d} {100.0 * shares[name] / cells:6.2f}%")
    slvt = 100.0 * shares["SLVT"] / cells
    ok = slvt <= args.limit
    print(f"{'PASS' if ok else 'FAIL'}  SLVT {slvt:.2f}% of {cells} cells, limit {args.limit:.1f}%")
    if failed or not ok:
        print("check_slvt: FAIL")
        sys.exit(1)
    print("check_slvt: PASS")


if __name__ == "__main__":
    main()
