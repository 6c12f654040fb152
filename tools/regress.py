#!/usr/bin/env python3
"""Seed regression of the bench."""

import argparse
import hashlib
import json
import os
import re
import shlex
import signal
import statistics
import subprocess
import sys
import threading
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

REPO = Path(__file__).resolve().parent.parent
FIGURES = ["fill_group_stay_percent", "write_group_stay_percent"]
FIGURE_RUN = "workload"
ERROR_LINE = re.compile(r"^(\[\d+\] )?(%Error|%Fatal|ERROR\b).*", re.M)
print_lock = threading.Lock()


def say(message):
    with print_lock:
        print(f"regress: {message}", flush=True)


def fail(message):
    say(message)
    say("REGRESSION FAIL")
    sys.exit(1)


def read_arguments():
    parser = argparse.ArgumentParser(description="Runs every bench run of one source tree on seeds 1 to N.")
    parser.add_argument("--design", default=str(REPO / "design.json"),
                        help="design.json of the tree (default: the repository's own)")
    parser.add_argument("--root", default=str(REPO),
                        help="folder that the paths of design.json start from and the runs start in")
    parser.add_argument("--seeds", type=int, default=20, help="run seeds 1 to N (default 20)")
    parser.add_argument("--jobs", "-j", type=int, default=4, help="simulations at a time (default 4)")
    parser.add_argument("--timeout", type=float, default=120.0, help="seconds for each simulation (default 120)")
    parser.add_argument("--out", required=True, help="folder for the build, the logs and the summary")
    parser.add_argument("--simulator", choices=["verilator", "poppy"], default="verilator")
    parser.add_argument("--runs", default="", help="comma-separated run names to keep (default all)")
    parser.add_argument("--plusargs", default="", help="words added to every run, such as +watchdog_us=5")
    arguments = parser.parse_args()
    if arguments.seeds < 1 or arguments.jobs < 1 or arguments.timeout <= 0:
        fail("--seeds, --jobs and --timeout must be positive")
    return arguments


def read_design(design_file, root):
    try:
        design = json.loads(design_file.read_text())
    except (OSError, ValueError) as error:
        fail(f"cannot read {design_file}: {error}")
    bench = design.get("bench")
    if not isinstance(bench, dict) or not bench.get("top") or not bench.get("files") or not bench.get("plusargs"):
        fail(f"{design_file} has no bench with top, files and plusargs")

    # Take the sources in design.json order, with the tree's cell models ahead
    models = sorted((design_file.parent / "tests" / "models").glob("*.sv"))
    if not models:
        fail(f"no cell models in {design_file.parent / 'tests' / 'models'}")
    sources = models + [(root / name).resolve() for name in design.get("files", []) + bench["files"]]
    missing = [str(path) for path in sources if not path.is_file()]
    if missing:
        fail(f"missing sources: {', '.join(missing)}")
    include = [(root / name).resolve() for name in bench.get("inc", []) + design.get("inc", [])]
    include += list(dict.fromkeys(path.parent for path in sources))

    # Name each run after its test, as sign-off does
    clocks = design.get("clocks") or [{}]
    period = clocks[0].get("period_ns")
    runs = []
    for line in bench["plusargs"]:
        words = shlex.split(line)
        if not all(word.startswith("+") for word in words):
            fail(f"run '{line}' holds a word that is no plusarg")
        # A run's own seed gives way to the regression's
        own = [word for word in words if word.startswith("+seed=")]
        if own:
            say(f"run '{line}': its own {' '.join(own)} is replaced by seeds 1 to N")
            words = [word for word in words if not word.startswith("+seed=")]
        test = [word.split("=", 1)[1] for word in words if word.startswith("+test=")]
        name = test[0] if test else (line or "default")
        if period is not None:
            words.append(f"+period_ns={period:g}")
        runs.append((name, words))
    if len({name for name, _ in runs}) != len(runs):
        fail("two runs of the bench have one name")
    return bench, sources, include, runs


def build_verilator(bench, sources, include, root, build, jobs):
    obj = build / "obj"
    command = ["verilator", "--timing", "--timescale", bench.get("timescale", "1ns/1ps"), "-Wno-fatal", "-Wno-lint",
               "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-MODDUP", "-Wno-TIMESCALEMOD", "-Wno-ZERODLY", "--cc", "--main",
               "--exe", "--prefix", "Vbench", "--top-module", bench["top"], "-o", "bench", "--x-initial", "unique",
               "--x-assign", "unique", "--output-groups", str(jobs), "--output-split-cfuncs", "1000",
               "--Mdir", str(obj)]
    command += [f"-I{path}" for path in include] + [str(path) for path in sources]
    say(f"building the bench with Verilator in {build}")
    log = build / "build.log"
    with open(log, "w") as output:
        output.write(shlex.join(command) + "\n")
        output.flush()
        done = subprocess.run(command, cwd=root, stdout=output, stderr=subprocess.STDOUT)
        if done.returncode == 0:
            make = ["make", "-s", "-C", str(obj), "-f", "Vbench.mk", "-j", str(jobs), "OPT_FAST=-O1", "OPT_GLOBAL=-O1"]
            output.write(shlex.join(make) + "\n")
            output.flush()
            done = subprocess.run(make, cwd=root, stdout=output, stderr=subprocess.STDOUT,
                                  env={**os.environ, "MAKEFLAGS": ""})
    program = obj / "bench"
    if done.returncode != 0 or not program.is_file():
        first = ERROR_LINE.search(log.read_text(errors="replace"))
        fail(f"the bench does not build: {first[0] if first else 'see ' + str(log)}")
    # Keep the start state of sign-off's runs, so that only the bench's seed moves
    return lambda seed, words: [str(program), "+verilator+seed+1", f"+seed={seed}", *words]


def build_poppy(bench, sources, include, root, build, jobs, first_run, limit):
    file_list = build / "files.f"
    file_list.write_text("".join(f"{path}\n" for path in sources))
    base = ["poppy", "sim", "-f", str(file_list), "--top", bench["top"], "--timescale",
            bench.get("timescale", "1ns/1ps"), "--threads", "1", "--build-threads", str(jobs),
            "--cache", str(build / "cache")]
    base += [f"-I{path}" for path in include]

    # Fill the cache with the first run at seed 1, whose verdict is left to the
    # regression. A run option such as -timeout would change the cache key.
    say(f"building the bench with poppy in {build}")
    log = build / "build.log"
    command = base + ["--seed", "1", "+seed=1", *first_run]
    with open(log, "w") as output:
        output.write(shlex.join(command) + "\n")
        output.flush()
        try:
            done = subprocess.run(command, cwd=root, stdout=output, stderr=subprocess.STDOUT, timeout=limit)
        except subprocess.TimeoutExpired:
            fail(f"the bench did not build in {limit:g} s")
    text = log.read_text(errors="replace")
    first = re.search(r"^.*: error: .*", text, re.M)
    if first or not list((build / "cache").glob("*.image")):
        fail(f"the bench does not build: {first[0] if first else 'see ' + str(log)}")
    # The bench's $urandom(seed) seeds only its own process here, so the
    # simulator takes the seed as well
    return lambda seed, words: base + ["--seed", str(seed), f"+seed={seed}", *words]


def judge(text, status, timed_out, limit):
    """Verdict of one simulation and its first error line, or None for a pass."""
    if timed_out:
        return f"time-out after {limit:g} s"
    first = ERROR_LINE.search(text)
    verdicts = re.findall(r"^BENCH (PASS|FAIL)$", text, re.M)
    if "FAIL" in verdicts or first:
        return first[0] if first else "BENCH FAIL without an error line"
    if status != 0:
        return f"simulator exited with {status} and no error line"
    if verdicts != ["PASS"]:
        return "no BENCH PASS line" if not verdicts else "more than one BENCH PASS line"
    return None


def simulate(command_of, root, logs, limit, name, words, seed):
    log = logs / f"{name}.seed{seed}.log"
    command = command_of(seed, words)
    start = time.monotonic()
    timed_out = False
    with open(log, "w") as output:
        output.write(shlex.join(command) + "\n")
        output.flush()
        process = subprocess.Popen(command, cwd=root, stdout=output, stderr=subprocess.STDOUT,
                                   start_new_session=True)
        try:
            status = process.wait(timeout=limit)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            status = process.wait()
            timed_out = True
    text = log.read_text(errors="replace")
    problem = judge(text, status, timed_out, limit)
    figures = {key: int(value) for key, value in re.findall(r"^FIGURE (\w+) (-?\d+)$", text, re.M)}
    if name == FIGURE_RUN and problem is None:
        missing = [figure for figure in FIGURES if figure not in figures]
        if missing:
            problem = f"no FIGURE {', '.join(missing)}"
    if problem:
        problem = problem.replace(f"{root}/", "").strip()

    # Fingerprint the log without its seed, command and run-time lines
    kept = [line for line in text.splitlines()[1:]
            if not re.search(r": seed \d+, pclk |^- |walltime|^\s*Time: ", line)]
    digest = hashlib.sha1("\n".join(kept).encode()).hexdigest()
    seconds = time.monotonic() - start
    say(f"{name} seed {seed}: {'pass' if problem is None else 'FAIL, ' + problem[:120]} ({seconds:.1f} s)")
    return name, seed, problem, figures, digest


def summary(arguments, design_file, runs, results, version):
    lines = [f"Seed regression of {design_file}",
             f"Simulator: {version}",
             f"Seeds 1 to {arguments.seeds}, {arguments.jobs} at a time, {arguments.timeout:g} s each",
             f"Command: {shlex.join(sys.argv)}", ""]

    # Tabulate passes and failures of each run
    header = f"{'run':<16} {'seeds':>5} {'passes':>6} {'failures':>8}  failing seeds"
    lines += [header, "-" * len(header)]
    notes = []
    for name, _ in runs:
        mine = sorted((seed, problem) for run, seed, problem, *_ in results if run == name)
        failed = [(seed, problem) for seed, problem in mine if problem is not None]
        lines.append(f"{name:<16} {len(mine):>5} {len(mine) - len(failed):>6} {len(failed):>8}  "
                     f"{' '.join(str(seed) for seed, _ in failed) or '-'}")
        notes += [f"  {name} seed {seed}: {problem}" for seed, problem in failed]
    lines += ["", "First error line of each failing simulation:"] + (notes or ["  none"])

    # Fail a run whose passing seeds all printed one log, since its stimulus never moved
    same = []
    for name, _ in runs:
        digests = [digest for run, _, problem, _, digest in results if run == name and problem is None]
        if len(digests) > 1 and len(set(digests)) == 1:
            same.append(name)
    lines += ["", "Runs whose passing seeds all printed one log:"] + [f"  {name}" for name in same or ["none"]]

    # Spread the workload figures over the seeds that printed them
    lines += ["", f"Figures of the {FIGURE_RUN} run:"]
    if FIGURE_RUN not in dict(runs):
        lines.append("  not run")
    for figure in FIGURES if FIGURE_RUN in dict(runs) else []:
        values = [figures[figure] for run, _, _, figures, _ in results if run == FIGURE_RUN and figure in figures]
        if values:
            lines.append(f"  {figure}: min {min(values)}, median {statistics.median(values):g}, max {max(values)} "
                         f"over {len(values)} seeds")
        else:
            lines.append(f"  {figure}: not printed by any seed")
    failures = sum(1 for _, _, problem, *_ in results if problem is not None)
    lines += ["", f"{len(results)} simulations, {failures} failed, {len(same)} runs unmoved by the seed"]
    return lines, failures + len(same)


def main():
    arguments = read_arguments()
    root = Path(arguments.root).resolve()
    design_file = Path(arguments.design).resolve()
    out = Path(arguments.out).resolve()
    bench, sources, include, runs = read_design(design_file, root)
    if arguments.runs:
        wanted = arguments.runs.split(",")
        unknown = [name for name in wanted if name not in dict(runs)]
        if unknown:
            fail(f"no run named {', '.join(unknown)}")
        runs = [(name, words) for name, words in runs if name in wanted]
    extra = shlex.split(arguments.plusargs)
    runs = [(name, words + extra) for name, words in runs]
    say(f"{len(runs)} runs of {design_file}, seeds 1 to {arguments.seeds}")

    # Build once for the tree
    build = out / "build"
    logs = out / "logs"
    build.mkdir(parents=True, exist_ok=True)
    logs.mkdir(parents=True, exist_ok=True)
    tool = "verilator" if arguments.simulator == "verilator" else "poppy"
    try:
        version = subprocess.run([tool, "--version"], capture_output=True, text=True).stdout.strip()
    except OSError:
        fail(f"{tool} not found")
    if arguments.simulator == "verilator":
        command_of = build_verilator(bench, sources, include, root, build, arguments.jobs)
    else:
        command_of = build_poppy(bench, sources, include, root, build, arguments.jobs, runs[0][1], arguments.timeout)

    # Run every run on every seed
    cases = [(name, words, seed) for seed in range(1, arguments.seeds + 1) for name, words in runs]
    say(f"running {len(cases)} simulations, {arguments.jobs} at a time")
    with ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        results = list(pool.map(lambda case: simulate(command_of, root, logs, arguments.timeout, *case), cases))

    # Write and print the summary
    lines, failures = summary(arguments, design_file, runs, results, version)
    (out / "regress.txt").write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    say(f"summary in {out / 'regress.txt'}")
    say("REGRESSION PASS" if failures == 0 else "REGRESSION FAIL")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
