#!/usr/bin/env python3
# Timing models against flat timing

import argparse
import os
import re
import subprocess
import sys
import time

parser = argparse.ArgumentParser()
parser.add_argument("--handoff", required=True, help="folder of make handoff")
parser.add_argument("--modes", default="func shift capture")
parser.add_argument("--corners", default="slow fast")
parser.add_argument("--tolerance", type=float, default=3.0, help="ps")
parser.add_argument("--work", help="default HANDOFF/check")
parser.add_argument("--timeout", type=int, default=900, help="s for each timing session")
parser.add_argument("--model", help="a model file to check in place of the mode's own (one mode and corner)")
args = parser.parse_args()

work_root = args.work or os.path.join(args.handoff, "check")
os.makedirs(work_root, exist_ok=True)
script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "port_timing.tcl")
failures = []


def fail(text):
    failures.append(text)
    print(f"check_timing_model: FAIL {text}", flush=True)


# Write a top that holds the model, with the ports of the netlist
netlist = os.path.join(args.handoff, "dpb.v")
if not os.path.isfile(netlist):
    sys.exit(f"check_timing_model: FAIL {netlist} not found")
header = open(netlist).read().split(");", 1)
match = re.search(r"module\s+dpb\s*\((.*)", header[0], re.S)
if not match:
    sys.exit("check_timing_model: FAIL no module dpb in the netlist")
names = [name.strip() for name in match.group(1).split(",") if name.strip()]
declarations = {}
for direction, width, name in re.findall(r"\b(input|output|inout)\s+(\[\d+:\d+\]\s+)?(\w+)\s*;", header[1][:200000]):
    declarations[name] = f"{direction} {width or ''}{name};"
missing = [name for name in names if name not in declarations]
if missing:
    sys.exit(f"check_timing_model: FAIL no declaration of {missing[0]} in the netlist")
wrapper = os.path.join(work_root, "wrapper.v")
with open(wrapper, "w") as output:
    output.write("module dpb_wrapper (" + ", ".join(names) + ");\n")
    output.write("\n".join("  " + declarations[name] for name in names) + "\n")
    output.write("  dpb u_dpb (" + ", ".join(f".{name}({name})" for name in names) + ");\n")
    output.write("endmodule\n")
print(f"check_timing_model: wrapper of {len(names)} ports", flush=True)


def run(role, mode, corner, work, model):
    environment = dict(os.environ, ROLE=role, CORNER=corner, HANDOFF=args.handoff, WORK=work,
                       SDC=os.path.join(args.handoff, "sdc", f"dpb_{mode}.sdc"), MODEL=model)
    log = os.path.join(work, f"{role}.log")
    started = time.time()
    with open(log, "w") as output:
        try:
            status = subprocess.run(["sta", "-no_init", "-no_splash", "-exit", script], cwd=os.getcwd(), env=environment,
                                    stdout=output, stderr=subprocess.STDOUT, timeout=args.timeout).returncode
        except subprocess.TimeoutExpired:
            status = f"time-out after {args.timeout} s"
    tables = [os.path.join(work, f"{role}.tsv"), os.path.join(work, f"{role}.ports.tsv")]
    if status != 0 or not all(os.path.isfile(table) for table in tables):
        tail = open(log).read().splitlines()[-5:]
        fail(f"{mode} {corner}: {role} timing stopped (exit {status}), see {log}: " + " | ".join(tail))
        return None, None
    print(f"check_timing_model: {mode} {corner} {role} timed in {time.time() - started:.0f} s", flush=True)
    groups = {}
    for line in open(tables[0]):
        group, direction, check, kind, value = line.split()
        groups[(group, direction, check, kind)] = None if value == "none" else float(value)
    ports = {}
    for line in open(tables[1]):
        group, port, direction, setup, hold = line.split()
        for check, value in (("setup", setup), ("hold", hold)):
            if value != "none":
                ports[(group, direction, check, port)] = float(value)
    return groups, ports


# Find the groups whose worst path passes a macro, whose view is typical only
def through_macros(work):
    found = set()
    key = None
    for line in open(os.path.join(work, "flat.paths")):
        heading = re.match(r"# (\w+) (input|output) (setup|hold) budget$", line.strip())
        if heading:
            key = heading.groups()
        elif key and re.search(r"\((fakeram\w*|fakeregfile\w*)\)", line):
            found.add(key)
    return found


print(f"{'mode':8} {'corner':6} {'group':6} {'port':6} {'check':5} {'flat':>9} {'model':>9} {'diff':>7}  bound only (flat)")
for mode in args.modes.split():
    for corner in args.corners.split():
        work = os.path.join(work_root, f"{mode}_{corner}")
        os.makedirs(work, exist_ok=True)
        for stale in ("flat.tsv", "model.tsv", "flat.ports.tsv", "model.ports.tsv", "latency.tcl"):
            if os.path.exists(os.path.join(work, stale)):
                os.remove(os.path.join(work, stale))
        os.symlink(os.path.abspath(wrapper), os.path.join(work, "wrapper.v")) \
            if not os.path.exists(os.path.join(work, "wrapper.v")) else None
        model = args.model or os.path.join(args.handoff, "lib", f"dpb_{mode}_{corner}.lib")
        if not os.path.isfile(model):
            fail(f"{mode} {corner}: {model} not found")
            continue
        flat, flat_ports = run("flat", mode, corner, work, model)
        if flat is None:
            continue
        black_box, model_ports = run("model", mode, corner, work, model)
        if black_box is None:
            continue

        # Compare each group's worst slack at the budgets, over the ports
        # that both time. Paths that only a maximum delay bounds are shown
        # from flat timing alone, since the model cannot carry those bounds.
        macro_paths = through_macros(work)
        for key in sorted(key for key in flat if key[3] == "budget"):
            group, direction, check, _ = key
            row = f"{mode:8} {corner:6} {group:6} {direction:6} {check:5}"
            bound = flat.get((group, direction, check, "bound"))
            bound_text = "" if bound is None else f"{bound:9.2f}"
            note = "  estimate, through a macro" if key[:3] in macro_paths else ""
            flat_set = {port: value for (g, d, c, port), value in flat_ports.items() if (g, d, c) == key[:3]}
            model_set = {port: value for (g, d, c, port), value in model_ports.items() if (g, d, c) == key[:3]}
            both = sorted(set(flat_set) & set(model_set))
            for side, only in (("flat timing", set(flat_set) - set(model_set)), ("the model", set(model_set) - set(flat_set))):
                if only:
                    fail(f"{mode} {corner} {group} {direction} {check}: only {side} times {len(only)} ports, "
                         f"first {sorted(only)[0]}")
            if not both:
                print(f"{row} {'none':>9} {'none':>9} {'':>7}  {bound_text or 'not timed in this mode'}")
                continue
            expected = min(flat_set[port] for port in both)
            found = min(model_set[port] for port in both)
            difference = found - expected
            print(f"{row} {expected:9.2f} {found:9.2f} {difference:7.2f}  {bound_text}{note}", flush=True)
            # The model interpolates tables characterized on the block's own
            # paths, so its error grows with the path. Slack of several ns
            # comes from long paths on slow clocks, which get 0.1% of it.
            tolerance = max(args.tolerance, 0.001 * abs(expected))
            if abs(difference) > tolerance:
                fail(f"{mode} {corner} {group} {direction} {check}: model {found:.2f} ps, flat {expected:.2f} ps, "
                     f"{difference:+.2f} ps past the tolerance of {tolerance:.2f} ps")

            # Compare port by port too, for the record only, since the
            # budgets bind each group's worst slack
            differences = [(model_set[port] - flat_set[port], port) for port in both]
            largest = max(differences, key=lambda item: abs(item[0]))
            beyond = sum(1 for difference, _ in differences if abs(difference) > args.tolerance)
            print(f"check_timing_model: {mode} {corner} {group} {direction} {check}: {len(both)} ports, "
                  f"largest difference {largest[0]:+.2f} ps at {largest[1]}, {beyond} past {args.tolerance} ps")

if failures:
    print(f"check_timing_model: {len(failures)} failures")
    sys.exit(1)
print(f"check_timing_model: every group within {args.tolerance} ps or 0.1% of its slack")
