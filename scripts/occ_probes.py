#!/usr/bin/env python3
"""OCC probe selection"""

import argparse
import re
import sys

DOMAINS = ("pclk", "mclk")
FALLING_PROBES = 2
BUFFER_CELL = re.compile(r"^(BUFx|HBx|CKBUF)")
RISING_CELL = re.compile(r"^(DFFHQN|DFFHQ|SDFH)x")
FALLING_CELL = re.compile(r"^(DFFLQN|DFFLQ|SDFL)x")
STATEMENT = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\((.*)\)\s*$", re.S)
PIN = re.compile(r"\.([A-Za-z0-9_]+)\s*\(\s*([^()]*?)\s*\)")
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule"}


def read_netlist(path):
    cells = []
    with open(path) as netlist:
        text = netlist.read()
    for statement in text.split(";"):
        match = STATEMENT.match(statement)
        if not match or match.group(1) in KEYWORDS:
            continue
        pins = {pin: net for pin, net in PIN.findall(match.group(3))}
        cells.append({"type": match.group(1), "name": match.group(2), "pins": pins})
    return cells


def plain_name(name):
    return name[1:] if name.startswith("\\") else name


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("output")
    args = parser.parse_args()

    cells = read_netlist(args.netlist)
    print(f"occ_probes: {len(cells)} instances in {args.netlist}")

    # Find the OCC output nets
    roots = {}
    for cell in cells:
        for domain in DOMAINS:
            if plain_name(cell["name"]) == f"u_occ_{domain}.u_clock_or.u_or":
                roots[domain] = cell["pins"].get("Y")
    for domain in DOMAINS:
        if not roots.get(domain):
            sys.exit(f"occ_probes: no output net of u_occ_{domain}.u_clock_or.u_or")

    # Follow each clock through buffers only
    buffers = {}
    for cell in cells:
        if BUFFER_CELL.match(cell["type"]) and "A" in cell["pins"] and "Y" in cell["pins"]:
            buffers.setdefault(cell["pins"]["A"], []).append(cell["pins"]["Y"])

    lines = []
    for domain in DOMAINS:
        nets = {roots[domain]}
        pending = [roots[domain]]
        while pending:
            for net in buffers.get(pending.pop(), []):
                if net not in nets:
                    nets.add(net)
                    pending.append(net)

        rising = sorted(plain_name(c["name"]) for c in cells
                        if RISING_CELL.match(c["type"]) and c["pins"].get("CLK") in nets)
        falling = sorted(plain_name(c["name"]) for c in cells
                         if FALLING_CELL.match(c["type"]) and c["pins"].get("CLK") in nets)
        print(f"occ_probes: {domain} drives {len(rising)} rising-edge and {len(falling)} falling-edge flops"
              f" through {len(nets) - 1} buffers")
        if not rising:
            sys.exit(f"occ_probes: no rising-edge flop found on {domain}")

        # Pick one flop of each top-level unit, and a few falling-edge ones
        picked = []
        units = {}
        for name in rising:
            units.setdefault(name.split(".")[0], []).append(name)
        for unit in sorted(units):
            picked.append(units[unit][0])
        for index in range(min(FALLING_PROBES, len(falling))):
            picked.append(falling[index * len(falling) // FALLING_PROBES])

        lines.append(f"localparam int {domain.upper()}_PINS = {len(picked)};")
        lines.append(f"logic [{domain.upper()}_PINS-1:0] {domain}_pins;")
        for index, name in enumerate(picked):
            lines.append(f"assign {domain}_pins[{index}] = u_dut.\\{name} .CLK;")
            lines.append(f'initial $display("occ: {domain} probe {index} is {name}");')

    with open(args.output, "w") as output:
        output.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
