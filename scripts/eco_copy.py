#!/usr/bin/env python3
"""Patched copy of the design sources for an ECO."""

import argparse
import json
import os
import shutil
import subprocess
import sys
from pathlib import Path

COPIED = ["rtl", "model", "tb", "tests", "design.json"]


def fail(message):
    print(f"eco_copy: FAIL, {message}", flush=True)
    sys.exit(1)


parser = argparse.ArgumentParser()
parser.add_argument("--out", required=True, help="folder of the copy, emptied first")
parser.add_argument("patches", nargs="+", help="patches for patch -p1, applied in order")
args = parser.parse_args()

root = Path.cwd()
out = Path(args.out)

# Copy the sources that the patches may change
if out.exists():
    shutil.rmtree(out)
out.mkdir(parents=True)
for name in COPIED:
    source = root / name
    if not source.exists():
        fail(f"no {name} in {root}")
    if source.is_dir():
        shutil.copytree(source, out / name)
    else:
        shutil.copy2(source, out / name)
print(f"eco_copy: copied {', '.join(COPIED)} to {out}", flush=True)

# Apply each patch, and stop on a hunk that does not fit exactly
for patch in args.patches:
    path = (root / patch).resolve()
    if not path.is_file():
        fail(f"no patch {patch}")
    result = subprocess.run(
        ["patch", "-p1", "--forward", "--fuzz=0", "--no-backup-if-mismatch", "-i", str(path)],
        cwd=out, capture_output=True, text=True)
    print(result.stdout.rstrip(), flush=True)
    if result.returncode != 0:
        print(result.stderr.rstrip(), flush=True)
        fail(f"{patch} does not apply")
    print(f"eco_copy: applied {patch}", flush=True)

# Point the copy's design description at the copy, from the project's root
prefix = Path(os.path.relpath(os.path.abspath(out), root))


def moved(name):
    if (out / name).exists():
        return str(prefix / name)
    if not (root / name).exists():
        fail(f"design.json names {name}, which exists nowhere")
    return name


design = json.loads((out / "design.json").read_text())
design["files"] = [moved(name) for name in design["files"]]
design["bench"]["files"] = [moved(name) for name in design["bench"]["files"]]
design["bench"]["data"] = [moved(name) for name in design["bench"]["data"]]
design["model"] = moved(design["model"])

# Have the bench read the copy's cases
design["bench"]["plusargs"] = [f"{entry} +cases={prefix / 'tests/cases'}" for entry in design["bench"]["plusargs"]]
(out / "design.json").write_text(json.dumps(design, indent=2) + "\n")
print(f"eco_copy: {out / 'design.json'} lists {len(design['files'])} RTL files of the copy", flush=True)
