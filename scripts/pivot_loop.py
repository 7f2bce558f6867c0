#!/usr/bin/env python3
"""Pivot loop latency of a full solve"""

import argparse
import json
import os
import re
import subprocess
import sys
import time
from pathlib import Path

from verilator_build import build_if_changed

PIVOTS = 8

# The pivot unit takes the lane operand into its multiplier 12 cycles after the start, so a loop with a next pivot
# needs it in cycle 11 at the latest; a later operand is not waited for but silently missed
OPERAND_LAST_CYCLE = 11


def say(text):
    print(f"pivot_loop: {text}", flush=True)


def expected_pivots(case):
    info = Path("tests/cases") / case / "info.txt"
    if not info.is_file():
        raise RuntimeError(f"missing {info}")
    text = info.read_text()
    solves = re.search(r"^solves \([^)]*\): (.*)$", text, re.MULTILINE)
    estimates = re.search(r"estimate (\d+)", text)
    if not solves or not estimates:
        raise RuntimeError(f"{info} gives no solves or estimate count")
    num_rb = [int(value) for value in re.findall(r"\((\d+),", solves.group(1))]
    if 137 not in num_rb:
        raise RuntimeError(f"case {case} has no full solve at NUM_RB 137")

    # Every RB of every solve is factored only when all its estimate beats arrive
    if int(estimates.group(1)) != 4 * sum(num_rb):
        raise RuntimeError(f"case {case} has {estimates.group(1)} estimate beats, not 4 x NUM_RB of its solves")
    return num_rb


def simulate(work, case):
    design = json.loads(Path("design.json").read_text())
    sources = design["files"] + design["bench"]["files"] + ["tb/pivot_tb.sv"]
    for name in sources:
        if not Path(name).is_file():
            raise RuntimeError(f"missing source {name}")

    # Compile the C++ without optimization: one function of the bench takes minutes at -O1, against seconds of run
    binary = work / "obj" / "pivot_sim"
    command = ["verilator", "--binary", "--timing", "-j", "4", "--timescale", design["bench"]["timescale"],
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "--top-module", "pivot_tb", "--Mdir", str(work / "obj"),
               "-o", "pivot_sim", "-MAKEFLAGS", "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0", *sources]

    build_if_changed(command, sources, binary, work, say)

    # Run the bench's workload on the case, and keep the trace apart
    start = time.time()
    trace = work / "trace.txt"
    with open(work / "run.log", "w") as log:
        result = subprocess.run([str(binary), "+test=workload", f"+case={case}"], stdout=subprocess.PIPE,
                                stderr=subprocess.STDOUT, text=True)
        log.write(result.stdout)
    lines = result.stdout.splitlines()
    trace.write_text("".join(line + "\n" for line in lines if line.startswith("pivot_trace:")))
    if result.returncode != 0 or "BENCH PASS" not in lines or any(line.startswith("BENCH FAIL") for line in lines):
        raise RuntimeError(f"the workload run on case {case} did not pass, see {work / 'run.log'}")
    say(f"workload run on case {case} passed in {time.time() - start:.0f} s, trace in {trace}")
    return trace


def judge(trace, limit, num_rb):
    events = []
    for number, line in enumerate(Path(trace).read_text().splitlines(), 1):
        fields = line.split()
        if len(fields) < 3 or fields[0] != "pivot_trace:":
            raise RuntimeError(f"{trace}:{number}: unreadable line")
        events.append((int(fields[1]), fields[2], [int(value) for value in fields[3:]]))
    events.sort(key=lambda event: event[0])

    # Pair each start with its lane operand and its register-file write-back
    problems = []
    loops = []
    open_loops = {}
    solves = 0
    done = 0
    for cycle, kind, values in events:
        if kind == "solve":
            solves += 1
        elif kind == "done":
            done += 1
            for loop in open_loops.values():
                problems.append(f"RB {loop['rb']} pivot {loop['pivot']} never wrote back")
            open_loops = {}
        elif kind == "start":
            rb, pivot = values
            if pivot in open_loops:
                problems.append(f"RB {rb} pivot {pivot} started again in cycle {cycle} before its write-back")
            open_loops[pivot] = {"rb": rb, "pivot": pivot, "start": cycle, "operand": None, "end": None}
        elif kind == "operand":
            for loop in open_loops.values():
                if loop["operand"] is None and loop["pivot"] < PIVOTS - 1 and cycle > loop["start"]:
                    loop["operand"] = cycle
        elif kind in ("y2", "next"):
            pivot = values[0] - (1 if kind == "next" else 0)
            loop = open_loops.get(pivot)
            if loop is None:
                problems.append(f"{kind} write-back of pivot {pivot} in cycle {cycle} with no loop in flight")
                continue
            if kind == "next" or pivot == PIVOTS - 1:
                loop["end"] = cycle
                loops.append(open_loops.pop(pivot))
        else:
            raise RuntimeError(f"{trace}: unknown event {kind}")
    for loop in open_loops.values():
        problems.append(f"RB {loop['rb']} pivot {loop['pivot']} never wrote back")

    # The loop counts the start cycle, in which d_j is read, and the write-back cycle of d_j+1
    for loop in loops:
        loop["cycles"] = loop["end"] - loop["start"] + 1
        if loop["cycles"] > limit:
            problems.append(f"RB {loop['rb']} pivot {loop['pivot']} loop {loop['cycles']} cycles, over {limit}")
        if loop["pivot"] < PIVOTS - 1:
            if loop["operand"] is None or loop["operand"] - loop["start"] > OPERAND_LAST_CYCLE:
                problems.append(f"RB {loop['rb']} pivot {loop['pivot']} lane operand missing by cycle "
                                f"{OPERAND_LAST_CYCLE} of its loop")

    # Every RB takes its eight pivots in order
    rbs_expected = sum(num_rb)
    order = [(loop["rb"], loop["pivot"]) for loop in sorted(loops, key=lambda loop: loop["start"])]
    expected_order = [(rb, pivot) for count in num_rb for rb in range(count) for pivot in range(PIVOTS)]
    if solves != len(num_rb) or done != len(num_rb):
        problems.append(f"{solves} solves started and {done} ended, expected {len(num_rb)}")
    if len(loops) != PIVOTS * rbs_expected:
        problems.append(f"{len(loops)} pivot loops, expected {PIVOTS * rbs_expected} ({rbs_expected} RBs x {PIVOTS})")
    elif order != expected_order:
        problems.append("the pivots do not run 0 to 7 in every RB in order")

    # Summarize the loops with a next pivot, the last pivots, the lane operand and the start-to-start period
    inner = [loop for loop in loops if loop["pivot"] < PIVOTS - 1]
    last = [loop for loop in loops if loop["pivot"] == PIVOTS - 1]
    if inner:
        cycles = [loop["cycles"] for loop in inner]
        say(f"read of d_j to write-back of d_j+1: {len(inner)} loops, min {min(cycles)}, max {max(cycles)} cycles")
        arrivals = [loop["operand"] - loop["start"] for loop in inner if loop["operand"] is not None]
        if arrivals:
            say(f"lane operand in cycle {min(arrivals)} to {max(arrivals)} of its loop, needed by cycle "
                f"{OPERAND_LAST_CYCLE}")
    if last:
        cycles = [loop["cycles"] for loop in last]
        say(f"read of d_7 to write-back of Y2_7: {len(last)} loops, min {min(cycles)}, max {max(cycles)} cycles")
    starts = {}
    for loop in loops:
        starts[(loop["rb"], loop["pivot"])] = loop["start"]
    for pivot in range(1, PIVOTS):
        periods = [starts[(rb, pivot)] - starts[(rb, pivot - 1)] for rb, index in starts
                   if index == pivot and (rb, pivot - 1) in starts]
        if periods:
            say(f"start of pivot {pivot - 1} to start of pivot {pivot}: {min(periods)} to {max(periods)} cycles")

    for problem in problems[:10]:
        say(problem)
    if len(problems) > 10:
        say(f"{len(problems) - 10} more problems")
    all_cycles = [loop["cycles"] for loop in loops]
    summary = (f"{len(loops)} pivot loops of {rbs_expected} RBs, "
               f"{min(all_cycles) if all_cycles else '-'} to {max(all_cycles) if all_cycles else '-'} cycles, "
               f"limit {limit}")
    if problems:
        return f"FAIL {summary}: {problems[0]}"
    return f"PASS {summary}"


def main():
    parser = argparse.ArgumentParser(description="Measure every pivot loop of a full solve")
    parser.add_argument("--case", default="workload", help="test case of the workload run (tests/cases)")
    parser.add_argument("--limit", type=int, default=18, help="most cycles a loop may take")
    parser.add_argument("--trace", help="judge this trace instead of simulating")
    parser.add_argument("--work", help="build folder of the run")
    args = parser.parse_args()

    work = Path(args.work or Path(os.environ.get("BUILD_DIR", "build/irc")) / "pivot_loop")
    work.mkdir(parents=True, exist_ok=True)
    start = time.time()
    try:
        num_rb = expected_pivots(args.case)
        say(f"case {args.case}: solves at NUM_RB {', '.join(map(str, num_rb))}, {PIVOTS * sum(num_rb)} pivots expected")
        trace = Path(args.trace) if args.trace else simulate(work, args.case)
        if not trace.is_file():
            raise RuntimeError(f"missing trace {trace}")
        verdict = judge(trace, args.limit, num_rb)
    except (RuntimeError, OSError, ValueError) as error:
        say(f"FAIL {error}")
        return 1
    say(f"{verdict} ({time.time() - start:.0f} s)")
    return 0 if verdict.startswith("PASS") else 1


if __name__ == "__main__":
    sys.exit(main())
