#!/usr/bin/env python3
# ==============================================================================
# corners.py : one timing report at the slow and fast corners
# ==============================================================================

import argparse
import os
import pathlib
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]

parser = argparse.ArgumentParser()
parser.add_argument("script", help="clock_tree.tcl or pin_window.tcl")
parser.add_argument("--odb", required=True)
parser.add_argument("--spef", default="", help="extracted parasitics; placement estimate when empty")
parser.add_argument("--out", required=True)
parser.add_argument("--threads", type=int, default=4)
parser.add_argument("--timeout", type=int, default=3600, help="seconds for each corner")
args = parser.parse_args()

script = pathlib.Path(args.script).resolve()
name = script.stem
out = pathlib.Path(args.out).resolve()
out.mkdir(parents=True, exist_ok=True)
title = {"clock_tree": "CLOCK TREE", "pin_window": "PIN WINDOW", "west_ports": "WEST PORTS"}[name]

# Corners
# Each corner runs in a session of its own, because a forwarded clock's
# latency mixes corners when two are loaded.
verdicts = []
for corner in ("slow", "fast"):
    env = dict(os.environ, TIMING_CORNER=corner, TIMING_ODB=str(pathlib.Path(args.odb).resolve()),
               TIMING_SPEF=str(pathlib.Path(args.spef).resolve()) if args.spef else "", TIMING_OUT=str(out))
    log = out / f"{name}_{corner}.log"
    (out / f"{name}_{corner}.txt").unlink(missing_ok=True)
    command = ["openroad", "-exit", "-no_init", "-threads", str(args.threads), str(script)]
    try:
        with open(log, "w") as stream:
            code = subprocess.run(command, cwd=ROOT, env=env, stdout=stream, stderr=subprocess.STDOUT,
                                  timeout=args.timeout).returncode
    except subprocess.TimeoutExpired:
        code = "time-out"
    report = out / f"{name}_{corner}.txt"
    lines = report.read_text().splitlines() if report.exists() else []
    last = lines[-1] if lines else ""
    passed = code == 0 and last == f"{title} PASSED ({corner})"
    if not passed and not last.startswith(f"{title} FAILED"):
        last = f"{title} did not finish ({corner}, exit {code}), see {log}"
    verdicts.append((corner, passed, last))

# Combined report
with open(out / f"{name}.txt", "w") as stream:
    for corner, _, _ in verdicts:
        report = out / f"{name}_{corner}.txt"
        if report.exists():
            stream.write(f"=== {corner} ===\n{report.read_text()}\n")
    for _, _, last in verdicts:
        stream.write(last + "\n")
    failed = [corner for corner, passed, _ in verdicts if not passed]
    stream.write(f"{title} FAILED ({', '.join(failed)})\n" if failed else f"{title} PASSED\n")

for _, _, last in verdicts:
    print(last)
print(f"{title} FAILED ({', '.join(failed)})" if failed else f"{title} PASSED")
sys.exit(1 if failed else 0)
