#!/usr/bin/env python3
"""OCC probes near and far from each clock root"""

import argparse
import collections
import re
import sys

from occ_probes import plain_name, read_netlist

ROOTS = {
    "pclk": "u_occ_pclk.u_clock_or.u_or",
    "mclk": "u_occ_mclk.u_clock_or.u_or",
    "apb": "u_apb_clock_mux.u_mux",
}
BUFFER_CELL = re.compile(r"^(BUFx|HBx|CKBUF)")
RISING_CELL = re.compile(r"^(DFFHQN|DFFHQ|SDFH)x")
FALLING_CELL = re.compile(r"^(DFFLQN|DFFLQ|SDFL)x")
INTERCONNECT = re.compile(r"^\s*\(INTERCONNECT\s+(\S+)\s+(\S+)\s+\(([^)]*)\)")
INSTANCE = re.compile(r"^\s*\(INSTANCE\s*(\S*?)\)")
IOPATH = re.compile(r"^\s*\(IOPATH\s+A\s+Y\s+\(([^)]*)\)")
UNITS_PER_DOMAIN = 4


def sdf_name(text):
    return text.replace("\\", "")


def latest(triple):
    values = [float(value) for value in triple.split(":") if value != ""]
    if not values:
        raise ValueError(f"empty delay '{triple}'")
    return max(values)


def read_rise_delays(path, instances):
    """Rise delays of the buffers and of the wires into the given instances"""
    wires = {}
    cells = {}
    current = None
    with open(path) as sdf:
        for line in sdf:
            if "(INTERCONNECT" in line:
                match = INTERCONNECT.match(line)
                if match:
                    sink = sdf_name(match.group(2))
                    if sink.rsplit("/", 1)[0] in instances:
                        wires[sink] = latest(match.group(3))
                continue
            if "(INSTANCE" in line:
                match = INSTANCE.match(line)
                current = sdf_name(match.group(1)) if match else None
                continue
            if current in instances and "(IOPATH A Y" in line:
                match = IOPATH.match(line)
                if match:
                    cells[current] = latest(match.group(1))
    return wires, cells


def read_list(path):
    chosen = collections.defaultdict(list)
    with open(path) as listing:
        for line in listing:
            words = line.split("#")[0].split()
            if len(words) == 2:
                chosen[words[0]].append(words[1])
            elif words:
                sys.exit(f"occ_sdf_probes: cannot read '{line.strip()}' in {path}")
    return chosen


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("sdf")
    parser.add_argument("output")
    parser.add_argument("--list", help="probes as lines of 'domain instance' instead of a choice")
    args = parser.parse_args()

    cells = read_netlist(args.netlist)
    print(f"occ_sdf_probes: {len(cells)} instances in {args.netlist}")
    by_name = {plain_name(cell["name"]): cell for cell in cells}
    loads = collections.defaultdict(list)
    for cell in cells:
        for pin, net in cell["pins"].items():
            loads[net].append((cell, pin))

    # Collect each clock tree through buffers
    trees = {}
    for domain, root in ROOTS.items():
        if root not in by_name or "Y" not in by_name[root]["pins"]:
            sys.exit(f"occ_sdf_probes: no output net of {root}")
        buffers = []
        sinks = []
        pending = [(by_name[root]["pins"]["Y"], root)]
        while pending:
            net, driver = pending.pop()
            for cell, pin in loads[net]:
                name = plain_name(cell["name"])
                if BUFFER_CELL.match(cell["type"]) and pin == "A":
                    buffers.append((name, driver))
                    pending.append((cell["pins"]["Y"], name))
                elif pin == "CLK" and (RISING_CELL.match(cell["type"]) or FALLING_CELL.match(cell["type"])):
                    edge = "rise" if RISING_CELL.match(cell["type"]) else "fall"
                    sinks.append((name, driver, edge))
        trees[domain] = (buffers, sinks)
        print(f"occ_sdf_probes: {domain} drives {len(sinks)} flops through {len(buffers)} buffers")
        if not sinks:
            sys.exit(f"occ_sdf_probes: no flop found on {domain}")

    # Time the trees from the root output with the SDF's rise delays
    wanted = set()
    for buffers, sinks in trees.values():
        wanted.update(name for name, _ in buffers)
        wanted.update(name for name, _, _ in sinks)
    wires, cell_delays = read_rise_delays(args.sdf, wanted)
    arrival = {}
    for domain, (buffers, sinks) in trees.items():
        arrival[ROOTS[domain]] = 0.0
        for name, driver in buffers:
            if f"{name}/A" not in wires or name not in cell_delays:
                sys.exit(f"occ_sdf_probes: the SDF lacks the delays of clock buffer {name}")
            arrival[name] = arrival[driver] + wires[f"{name}/A"] + cell_delays[name]
        for name, driver, _ in sinks:
            if f"{name}/CLK" not in wires:
                sys.exit(f"occ_sdf_probes: the SDF lacks the wire into {name}/CLK")
            arrival[name] = arrival[driver] + wires[f"{name}/CLK"]

    # Pick the nearest and farthest flops of each edge, then one flop of a few units
    listed = read_list(args.list) if args.list else None
    lines = []
    for domain, (_, sinks) in trees.items():
        known = {name for name, _, _ in sinks}
        if listed is not None:
            picked = listed.get(domain, [])
            for name in picked:
                if name not in known:
                    sys.exit(f"occ_sdf_probes: listed probe {name} is no flop on the {domain} tree")
        else:
            picked = []
            for edge in ("rise", "fall"):
                timed = sorted((arrival[name], name) for name, _, kind in sinks if kind == edge)
                if timed:
                    picked += [timed[0][1], timed[-1][1]]
            units = {}
            for name, _, _ in sorted(sinks):
                units.setdefault(name.split(".")[0], name)
            for unit in sorted(units)[:UNITS_PER_DOMAIN]:
                if units[unit] not in picked:
                    picked.append(units[unit])
        if not picked:
            sys.exit(f"occ_sdf_probes: no probe on {domain}")

        upper = domain.upper()
        lines.append(f"localparam int {upper}_PINS = {len(picked)};")
        lines.append(f"logic [{upper}_PINS-1:0] {domain}_pins;")
        for index, name in enumerate(picked):
            lines.append(f"assign {domain}_pins[{index}] = u_dut.\\{name} .CLK;")
            lines.append(f'initial $display("occ_sdf: {domain} probe {index} is {name}, '
                         f'{arrival[name]:.1f} ps from the root by the SDF");')
            print(f"occ_sdf_probes: {domain} probe {index} {name} {arrival[name]:.1f} ps")

    with open(args.output, "w") as output:
        output.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
