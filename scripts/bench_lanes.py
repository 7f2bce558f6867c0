#!/usr/bin/env python3
"""Testbench runs at another lane count"""

import argparse
import json
import re
import subprocess
import sys
import time
from pathlib import Path

from verilator_build import build_if_changed


def say(text):
    print(f"bench_lanes: {text}", flush=True)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lanes", type=int, required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--replace", nargs=3, action="append", default=[], metavar=("FILE", "OLD", "NEW"),
                        help="run on a copy of an RTL file with one line changed")
    args = parser.parse_args()
    work = Path(args.work)
    (work / "obj").mkdir(parents=True, exist_ok=True)
    design = json.loads(Path("design.json").read_text())
    bench_files = design["bench"]["files"]
    rtl_files = list(design["files"])

    # Copy the bench with the lane count set on the design
    bench_top = Path(bench_files[-1])
    text = bench_top.read_text()
    text, count = re.subn(r"^  irc dut \(", f"  irc #(.LANES({args.lanes})) dut (", text, flags=re.MULTILINE)
    if count != 1:
        raise RuntimeError(f"{bench_top} has no single 'irc dut (' instance to set the lane count on")
    bench_copy = work / bench_top.name
    bench_copy.write_text(text)

    # Change the RTL lines asked for, each of which must match exactly once
    for name, old, new in args.replace:
        source = Path(name).read_text()
        if source.count(old) != 1:
            raise RuntimeError(f"{name}: the line to replace occurs {source.count(old)} times")
        changed = work / Path(name).name
        changed.write_text(source.replace(old, new))
        rtl_files[rtl_files.index(name)] = str(changed)
        say(f"{name} changed: {old.strip()} -> {new.strip()}")

    # Build without optimization, as the other bench scripts do
    sources = rtl_files + bench_files[:-1] + [str(bench_copy)]
    binary = work / "obj" / "bench_sim"
    command = ["verilator", "--binary", "--timing", "-j", "4", "--timescale", design["bench"]["timescale"],
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "--top-module", design["bench"]["top"], "--Mdir",
               str(work / "obj"), "-o", "bench_sim", "-MAKEFLAGS", "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0",
               *sources]
    build_if_changed(command, sources, binary, work, say)

    # Run every entry of the bench, with the first clock's period last
    period = design["clocks"][0]["period_ns"]
    failed = []
    for entry in design["bench"]["plusargs"]:
        name = entry.replace("+", "").replace(" ", ",")
        log = work / f"{name}.log"
        start = time.time()
        result = subprocess.run([str(binary), *entry.split(), f"+period_ns={period}"], stdout=subprocess.PIPE,
                                stderr=subprocess.STDOUT, text=True)
        log.write_text(result.stdout)
        # Leave out the simulator's own closing report, whose lines start with a dash
        lines = [line for line in result.stdout.splitlines() if not line.startswith("- ")]
        passed = (result.returncode == 0 and bool(lines) and lines[-1].strip() == "BENCH PASS" and
                  not any(line.startswith("BENCH FAIL") or "%Error" in line for line in lines))
        first_error = next((line for line in lines if line.startswith("ERROR") or "%Error" in line), "")
        say(f"{'PASS' if passed else 'FAIL'} {name} at {args.lanes} lanes in {time.time() - start:.1f} s"
            + ("" if passed else f": {first_error[:200]}"))
        if not passed:
            failed.append(name)
    if failed:
        say(f"FAIL: {len(failed)} of {len(design['bench']['plusargs'])} runs failed at {args.lanes} lanes: "
            + ", ".join(failed))
        return 1
    say(f"PASS: {len(design['bench']['plusargs'])} runs at {args.lanes} lanes")
    return 0


if __name__ == "__main__":
    sys.exit(main())
