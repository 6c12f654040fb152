#!/usr/bin/env python3
"""Scan chain check"""

import argparse
import fnmatch
import glob
import os
import re
import sys

MAX_LENGTH = 1400
DOMAINS = ("pclk", "mclk", "apb_clk")
CLOCK_PORTS = ("pclk", "mclk", "apb_clk", "scan_clk")
EXCLUDED = (
    "u_occ_pclk.*",
    "u_occ_mclk.*",
    "u_*_reset_sync.*",
    "u_reset_bridge.u_*_rst_seen.*",
    "u_apb_regs.u_*_seen.*",
)
SEQUENTIAL = re.compile(r"^(SDF|DFF|ASYNC|DHL|DLL|fake)")


def plain(name):
    return name.replace("\\", "")


class Design:
    def __init__(self):
        self.masters = {}
        self.pins = {}
        self.net_pins = {}
        self.net_ports = {}
        self.port_direction = {}

    def connect(self, inst, pin, net):
        self.pins.setdefault(inst, {})[pin] = net
        self.net_pins.setdefault(net, []).append((inst, pin))

    def attach_port(self, port, net):
        self.net_ports.setdefault(net, []).append(port)


def read_lef_directions(folder):
    directions = {}
    files = glob.glob(os.path.join(folder, "*.lef"))
    if not files:
        raise RuntimeError(f"no LEF files in {folder}")
    for path in files:
        macro = pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) < 2:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin:
                    directions[(macro, pin)] = words[1].rstrip(";")
    return directions


def def_statements(path, section):
    text = []
    inside = False
    with open(path) as handle:
        for line in handle:
            stripped = line.strip()
            if stripped.startswith(section + " "):
                inside = True
                continue
            if stripped.startswith("END " + section):
                break
            if inside:
                text.append(stripped)
    for statement in " ".join(text).split(";"):
        statement = statement.strip()
        if statement.startswith("- "):
            yield statement[2:]


def read_def(path):
    design = Design()
    for statement in def_statements(path, "COMPONENTS"):
        words = statement.split()
        design.masters[plain(words[0])] = words[1]
    for statement in def_statements(path, "PINS"):
        words = statement.split()
        net = re.search(r"\+ NET (\S+)", statement)
        direction = re.search(r"\+ DIRECTION (\S+)", statement)
        port = plain(words[0])
        design.port_direction[port] = direction.group(1) if direction else "INPUT"
        if net:
            design.attach_port(port, plain(net.group(1)))
    for statement in def_statements(path, "NETS"):
        net = plain(statement.split()[0])
        for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", statement):
            if inst == "PIN":
                continue
            design.connect(plain(inst), pin, net)
    return design


def read_netlist(path):
    design = Design()
    with open(path) as handle:
        text = re.sub(r"//[^\n]*", "", handle.read())
    union = {}

    def find(net):
        while union.get(net, net) != net:
            net = union[net]
        return net

    assigns = []
    instances = []
    for statement in text.split(";"):
        statement = " ".join(statement.split())
        if not statement or statement.startswith(("module", "endmodule", "wire")):
            continue
        match = re.match(r"^(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+)$", statement)
        if match:
            direction, high, low, name = match.groups()
            name = plain(name)
            if high is None:
                design.port_direction[name] = direction.upper()
            else:
                for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                    design.port_direction[f"{name}[{bit}]"] = direction.upper()
            continue
        match = re.match(r"^assign\s+(\S+)\s*=\s*(\S+)$", statement)
        if match:
            assigns.append((plain(match.group(1)), plain(match.group(2))))
            continue
        match = re.match(r"^(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", statement)
        if match:
            master, inst, body = match.groups()
            pins = re.findall(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", body)
            instances.append((plain(inst), master, [(pin, plain(net)) for pin, net in pins if net]))
            continue
        if statement.startswith("endmodule"):
            continue
        raise RuntimeError(f"unparsed netlist statement: {statement[:80]}")
    for left, right in assigns:
        if re.match(r"^\d+'[bh]", right):
            continue
        union[find(left)] = find(right)
    for inst, master, pins in instances:
        design.masters[inst] = master
        for pin, net in pins:
            design.connect(inst, pin, find(net))
    for port in design.port_direction:
        design.attach_port(port, find(port))
    return design


class Tracer:
    def __init__(self, design, directions):
        self.design = design
        self.directions = directions
        self.sources = {}

    def direction(self, inst, pin):
        master = self.design.masters[inst]
        if (master, pin) not in self.directions:
            raise RuntimeError(f"no direction for {master}/{pin}")
        return self.directions[(master, pin)]

    def driver(self, net):
        for port in self.design.net_ports.get(net, []):
            if self.design.port_direction.get(port) == "INPUT":
                return ("port", port)
        for inst, pin in self.design.net_pins.get(net, []):
            if self.direction(inst, pin) == "OUTPUT":
                return (inst, pin)
        return None

    def clock_sources(self, net):
        if net in self.sources:
            return self.sources[net]
        self.sources[net] = set()
        found = set()
        driver = self.driver(net)
        if driver is None:
            found.add(f"undriven net {net}")
        elif driver[0] == "port":
            if driver[1] in CLOCK_PORTS:
                found.add(driver[1])
        else:
            inst = driver[0]
            master = self.design.masters[inst]
            pins = self.design.pins[inst]
            if master.startswith("ICG"):
                inputs = [pins["CLK"]]
            elif SEQUENTIAL.match(master):
                found.add(f"register output {inst}")
                inputs = []
            else:
                inputs = [net_ for pin, net_ in pins.items() if self.direction(inst, pin) == "INPUT"]
            for input_net in inputs:
                found |= self.clock_sources(input_net)
        self.sources[net] = found
        return found

    def through_buffers(self, net):
        """Walk back through buffers and inverters; give the driver and the inversion count."""
        inversions = 0
        for _ in range(64):
            driver = self.driver(net)
            if driver is None or driver[0] == "port":
                return driver, inversions
            master = self.design.masters[driver[0]]
            if not re.match(r"^(BUF|INV|CKINV|HB)", master):
                return driver, inversions
            if master.startswith(("INV", "CKINV")):
                inversions += 1
            inputs = [n for p, n in self.design.pins[driver[0]].items()
                      if self.direction(driver[0], p) == "INPUT"]
            net = inputs[0]
        return None, inversions


def read_chains(path):
    chains = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if not line.strip():
                continue
            match = re.match(r"^chain (\d+) domain (\S+) length (\d+) falling (\d+)$", line.strip())
            if match:
                index, domain, length, falling = match.groups()
                chains.append({"index": int(index), "domain": domain, "length": int(length),
                               "falling": int(falling), "insts": []})
            elif line.startswith("  ") and chains:
                chains[-1]["insts"].append(plain(line.strip()))
            else:
                raise RuntimeError(f"{path}:{number}: unparsed line: {line.rstrip()}")
    if not chains:
        raise RuntimeError(f"{path}: no chain")
    return chains


def main():
    parser = argparse.ArgumentParser(description="Check the stitched scan chains against the layout or netlist.")
    parser.add_argument("--chains", required=True, help="chain list written by the stitching step")
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--def", dest="def_file", help="stitched DEF")
    source.add_argument("--netlist", help="stitched Verilog netlist")
    parser.add_argument("--lef-dir", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                          "platforms", "asap7", "lef"))
    args = parser.parse_args()

    results = []

    def report(passed, text):
        results.append(passed)
        print(f"{'PASS' if passed else 'FAIL'}  {text}", flush=True)

    print(f"check_scan_chains: reading pin directions from {args.lef_dir}", flush=True)
    directions = read_lef_directions(args.lef_dir)
    print(f"check_scan_chains: reading {args.def_file or args.netlist}", flush=True)
    design = read_def(args.def_file) if args.def_file else read_netlist(args.netlist)
    print(f"check_scan_chains: reading {args.chains}", flush=True)
    chains = read_chains(args.chains)
    tracer = Tracer(design, directions)

    scan_flops = {inst for inst, master in design.masters.items() if master.startswith("SDF")}
    excluded = {inst for inst in scan_flops if any(fnmatch.fnmatchcase(inst, p) for p in EXCLUDED)}
    scan_in_ports = sorted(p for p in design.port_direction if re.match(r"^scan_in\[\d+\]$", p))
    print(f"check_scan_chains: {len(chains)} chains, {len(scan_flops)} scan flops, "
          f"{len(excluded)} of them excluded, {len(scan_in_ports)} scan inputs", flush=True)

    # Chain count and numbering
    indexes = [chain["index"] for chain in chains]
    report(sorted(indexes) == list(range(len(scan_in_ports))),
           f"chains: one for each of the {len(scan_in_ports)} scan inputs (list has {len(chains)})")

    # Length, head, tail and membership of each chain
    seen = {}
    for chain in chains:
        index = chain["index"]
        insts = chain["insts"]
        missing = [inst for inst in insts if inst not in scan_flops]
        report(not missing, f"chain {index}: every entry is a scan flop of the design ({len(missing)} not)"
               + (f", first {missing[0]}" if missing else ""))
        if missing:
            continue
        report(len(insts) == chain["length"], f"chain {index}: {len(insts)} entries, list says {chain['length']}")
        report(len(insts) <= MAX_LENGTH, f"chain {index}: {len(insts)} flops, at most {MAX_LENGTH}")
        edges = ["L" if design.masters[inst].startswith("SDFL") else "H" for inst in insts]
        head = edges.count("L")
        report("".join(edges) == "L" * head + "H" * (len(edges) - head) and edges[-1:] == ["H"],
               f"chain {index}: {head} falling-edge flops, all at the head, and a rising-edge flop at the end")
        report(head == chain["falling"], f"chain {index}: {head} falling-edge flops, list says {chain['falling']}")
        report(not fnmatch.fnmatchcase(insts[-1], "*_sync.stage1*"),
               f"chain {index}: does not end on a synchronizer's first stage ({insts[-1]})")
        domains = set()
        for inst in insts:
            domains |= {source for source in tracer.clock_sources(design.pins[inst]["CLK"]) if source != "scan_clk"}
        report(domains == {chain["domain"]} and chain["domain"] in DOMAINS,
               f"chain {index}: clocked from {', '.join(sorted(domains)) or 'nothing'}, list says {chain['domain']}")
        for inst in insts:
            seen.setdefault(inst, []).append(index)

        # Connections from scan_in through every flop to scan_out
        broken = []
        expected = ("port", f"scan_in[{index}]")
        inversions = 0
        for inst in insts:
            driver, count = tracer.through_buffers(design.pins[inst].get("SI"))
            if driver != expected:
                broken.append(f"{inst}/SI from {driver}, expected {expected}")
            inversions += count + 1
            expected = (inst, "QN")
        out_net = next((net for net, ports in design.net_ports.items() if f"scan_out[{index}]" in ports), None)
        driver, count = tracer.through_buffers(out_net) if out_net else (None, 0)
        if driver != expected:
            broken.append(f"scan_out[{index}] from {driver}, expected {expected}")
        inversions += count
        report(not broken, f"chain {index}: linked from scan_in[{index}] through every flop in order to "
               f"scan_out[{index}], {inversions} inversions ({len(broken)} breaks)"
               + (f", first {broken[0]}" if broken else ""))

        # Scan enable of every flop from scan_en, uninverted
        wrong = []
        for inst in insts:
            driver, count = tracer.through_buffers(design.pins[inst].get("SE"))
            if driver != ("port", "scan_en") or count % 2:
                wrong.append(inst)
        report(not wrong, f"chain {index}: every SE driven by scan_en through buffers ({len(wrong)} not)"
               + (f", first {wrong[0]}" if wrong else ""))

    # Every scan flop in exactly one chain, none of the excluded ones
    twice = [inst for inst, where in seen.items() if len(where) > 1]
    unchained = sorted(scan_flops - excluded - set(seen))
    excluded_in = sorted(excluded & set(seen))
    report(not twice, f"membership: no flop in two chains ({len(twice)} found)")
    report(not unchained, f"membership: every scan flop in a chain ({len(unchained)} left out)"
           + (f", first {unchained[0]}" if unchained else ""))
    report(not excluded_in, f"membership: no OCC or reset synchronizer flop in a chain ({len(excluded_in)} found)")

    passed = results.count(True)
    failed = results.count(False)
    lengths = ", ".join(f"{chain['index']}:{chain['domain']}:{len(chain['insts'])}" for chain in chains)
    print(f"check_scan_chains: chains {lengths}")
    print(f"check_scan_chains: {passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, RuntimeError, KeyError, IndexError) as error:
        print(f"FAIL  check_scan_chains could not run: {error}")
        print("check_scan_chains: 0 passed, 1 failed")
        sys.exit(1)
