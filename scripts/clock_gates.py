#!/usr/bin/env python3
"""Phase clock gates over the testbench runs"""

import argparse
import json
import os
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

from verilator_build import build_if_changed

RUN_SECONDS = 300


def say(text):
    print(f"clock_gates: {text}", flush=True)


def build(work, replacements):
    design = json.loads(Path("design.json").read_text())
    for name in replacements:
        if name not in design["files"]:
            raise RuntimeError(f"{name} is not a file of design.json")
    rtl = [replacements.get(name, name) for name in design["files"]]
    sources = rtl + design["bench"]["files"] + ["tb/clock_gate_tb.sv"]
    for name in sources:
        if not Path(name).is_file():
            raise RuntimeError(f"missing source {name}")
    for original, copy in replacements.items():
        say(f"{original} replaced by {copy}")

    # Compile the C++ without optimization, as the pivot loop check does, since the bench's largest function
    # takes minutes at -O1
    binary = work / "obj" / "clock_gate_sim"
    command = ["verilator", "--binary", "--timing", "-j", "4", "--timescale", design["bench"]["timescale"],
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "--x-initial", "unique", "--x-assign", "unique",
               "--top-module", "clock_gate_tb", "--Mdir", str(work / "obj"), "-o", "clock_gate_sim",
               "-MAKEFLAGS", "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0", *sources]

    build_if_changed(command, sources, binary, work, say)
    return binary, design


def run(binary, work, plusargs, period_ns):
    name = plusargs.replace("+", "").replace(" ", ",")
    log = work / f"run.{name}.log"
    command = [str(binary), "+verilator+seed+1", *plusargs.split(), f"+period_ns={period_ns}"]
    start = time.time()
    try:
        result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                timeout=RUN_SECONDS)
        output = result.stdout
        code = result.returncode
    except subprocess.TimeoutExpired as expired:
        output = expired.stdout or ""
        if isinstance(output, bytes):
            output = output.decode(errors="replace")
        code = None
    log.write_text(output)
    lines = output.splitlines()
    gate_lines = [line for line in lines if line.startswith("clock_gates:")]

    # A run passes when the bench passes and the gate summary says PASS
    if code is None:
        return name, False, f"timed out after {RUN_SECONDS} s, see {log}"
    failures = [line for line in gate_lines if " FAIL " in line]
    summary = [line for line in gate_lines if line.startswith("clock_gates: PASS ")]
    if failures:
        return name, False, failures[0].removeprefix("clock_gates: ")
    if code != 0 or "BENCH PASS" not in lines or any(line.startswith("BENCH FAIL") for line in lines):
        return name, False, f"the bench run did not pass (exit {code}), see {log}"
    if not summary:
        return name, False, f"no gate summary in {log}"
    return name, True, f"{summary[0].removeprefix('clock_gates: ')} in {time.time() - start:.0f} s"


def main():
    parser = argparse.ArgumentParser(description="Check the phase clock gates on every bench run")
    parser.add_argument("--work", help="build folder of the check")
    parser.add_argument("--replace", action="append", default=[], metavar="RTL=COPY",
                        help="simulate COPY in place of the RTL file RTL")
    parser.add_argument("--runs", help="comma-separated test names (default: every run of design.json)")
    parser.add_argument("--jobs", type=int, default=4, help="simulations at a time")
    args = parser.parse_args()

    work = Path(args.work or Path(os.environ.get("BUILD_DIR", "build/irc")) / "clock_gates")
    work.mkdir(parents=True, exist_ok=True)
    start = time.time()
    try:
        replacements = dict(item.split("=", 1) for item in args.replace)
        binary, design = build(work, replacements)
        runs = design["bench"]["plusargs"]
        if args.runs:
            wanted = args.runs.split(",")
            runs = [entry for entry in runs if any(f"+test={test}" in entry.split() for test in wanted)]
            if len(runs) != len(wanted):
                raise RuntimeError(f"runs {args.runs} not all found in design.json")
        period_ns = design["clocks"][0]["period_ns"]
    except (RuntimeError, OSError, ValueError, KeyError) as error:
        say(f"FAIL {error}")
        return 1

    # Run the bench's runs, a few at a time
    passed = 0
    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        for name, ok, text in pool.map(lambda entry: run(binary, work, entry, period_ns), runs):
            say(f"{'pass' if ok else 'FAIL'} {name}: {text}")
            passed += ok
    verdict = "PASS" if passed == len(runs) else "FAIL"
    say(f"{verdict} {passed} of {len(runs)} runs ({time.time() - start:.0f} s)")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
