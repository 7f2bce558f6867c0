#!/usr/bin/env python3
"""Table of the stage times and peak memory of a build, from the .time files that the Makefile writes.

    python3 scripts/stage_times.py [LOGS]      (default build/irc/logs)

Prints an RST list table in the order in which the stages ended, and the sum of the wall times. A .time file that
does not read as "NAME: SECONDS s wall, KB kB peak" stops it.
"""
import re
import sys
from pathlib import Path

LINE = re.compile(r"^(?P<name>[\w.-]+): (?P<wall>[0-9.]+) s wall, (?P<peak>[0-9]+) kB peak$")
STATUS = re.compile(r"^Command exited with non-zero status ([0-9]+)$")


def read(logs):
    rows = []
    files = sorted(logs.glob("*.time"), key=lambda path: path.stat().st_mtime)
    if not files:
        raise SystemExit(f"stage_times: no .time file in {logs}")
    for path in files:
        lines = [line for line in path.read_text().splitlines() if line.strip()]
        if not lines:
            # /usr/bin/time opens its file when the stage starts and writes it when the stage ends
            rows.append((path.stem + " (not ended)", None, None))
            continue
        status = STATUS.match(lines[0]) if len(lines) == 2 else None
        match = LINE.match(lines[-1])
        if not match or (len(lines) == 2 and not status) or len(lines) > 2:
            raise SystemExit(f"stage_times: {path} does not read as one stage line: {lines!r}")
        name = match["name"] + (f" (exit {status[1]})" if status else "")
        rows.append((name, float(match["wall"]), int(match["peak"])))
    return rows


def main():
    logs = Path(sys.argv[1] if len(sys.argv) > 1 else "build/irc/logs")
    rows = read(logs)
    print(".. list-table::\n   :header-rows: 1\n")
    print("   * - Stage\n     - Wall (min)\n     - Peak (GB)")
    for name, wall, peak in rows:
        if wall is None:
            print(f"   * - {name}\n     - \n     - ")
        else:
            print(f"   * - {name}\n     - {wall / 60:.1f}\n     - {peak / 1048576:.1f}")
    ended = [row for row in rows if row[1] is not None]
    total = sum(wall for _, wall, _ in ended)
    peak = max(peak for _, _, peak in ended) / 1048576
    print(f"\nstage_times: {len(ended)} of {len(rows)} stages ended, {total / 60:.1f} min in all, peak {peak:.1f} GB")


if __name__ == "__main__":
    main()
