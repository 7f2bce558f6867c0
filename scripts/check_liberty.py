#!/usr/bin/env python3
"""Timing model against the routed block, port by port."""

import argparse
import re
import sys

GROUPS = [("smp", r"smp_"), ("lyr", r"lyr_"), ("dl", r"dl_"), ("ahb", r"ahb_"), ("scan", r"scan_"),
          ("test", r"test_"), ("clocks", r"(clk|hclk|rst_n)$")]
SUPPLIES = ("VDD", "VSS")


def group_of(port):
    for name, pattern in GROUPS:
        if re.match(pattern, port):
            return name
    return None


def read_model(path):
    """Pins of the model's cell: direction, bus, and for each arc type the largest magnitude of its first values,
    which for a clock-to-output table is the delay at the smallest load."""
    text = open(path).read()
    pins = {}
    buses = {}
    for match in re.finditer(r'bus\("(\w+)"\)\s*\{\s*bus_type\s*:\s*(\w+);\s*direction\s*:\s*(\w+);', text):
        buses[match.group(1)] = match.group(3)
    types = {m.group(1): (int(m.group(2)), int(m.group(3)))
             for m in re.finditer(r'type \("(\w+)"\) \{[^}]*?bit_from : (\d+);\s*bit_to : (\d+);', text)}
    starts = [(m.start(), m.group(1)) for m in re.finditer(r'^\s+pin\("([^"]+)"\) \{', text, re.M)]
    for index, (start, name) in enumerate(starts):
        end = starts[index + 1][0] if index + 1 < len(starts) else len(text)
        body = text[start:end]
        direction = re.search(r"direction : (\w+);", body)
        arcs = {}
        for timing in re.finditer(r"timing\(\) \{(.*?)\n      \}", body, re.S):
            kind = re.search(r"timing_type : (\w+);", timing.group(1)).group(1)
            values = [abs(float(group.split(",")[0])) for group in re.findall(r'values\("([^"]+)"\)', timing.group(1))]
            arcs[kind] = max(arcs.get(kind, 0.0), max(values) if values else 0.0)
        pins[name] = {"direction": direction.group(1) if direction else None, "arcs": arcs}
    return pins, buses, types


def write_wrapper(model, verilog):
    """A top whose ports are the model's, with the model as its one instance."""
    pins, buses, types = read_model(model)
    cell = re.search(r'cell \("(\w+)"\)', open(model).read()).group(1)
    ports = {}
    for name, pin in pins.items():
        base = name.split("[")[0]
        ports.setdefault(base, pin["direction"])
    lines = ["// Top for timing the model alone, written by scripts/check_liberty.py", "module irc_model_top ("]
    lines.append(",\n".join(f"  {name}" for name in sorted(ports)))
    lines.append(");")
    for name in sorted(ports):
        width = ""
        if name in buses:
            bus_type = re.search(rf'bus\("{name}"\)\s*\{{\s*bus_type\s*:\s*(\w+);', open(model).read()).group(1)
            high, low = types[bus_type]
            width = f"[{high}:{low}] "
        lines.append(f"  {ports[name]} {width}{name};")
    lines.append(f"  {cell} u_model (")
    lines.append(",\n".join(f"    .{name}({name})" for name in sorted(ports)))
    lines.append("  );")
    lines.append("endmodule")
    with open(verilog, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"check_liberty: wrapper of {len(ports)} ports written to {verilog}")


def read_slack(path):
    rows = {}
    for line in open(path):
        if line.startswith("#") or not line.strip():
            continue
        fields = line.rstrip("\n").split("\t")
        if len(fields) != 4:
            sys.exit(f"check_liberty: FAIL unparsed line in {path}: {line.strip()}")
        if fields[0] not in SUPPLIES:
            rows[fields[0]] = fields[1:]
    return rows


def number(text):
    return None if text == "-" else float(text)


def ocv_loss(block, derated_path, corner):
    """Slack that the block's derates take at each port group, which the model leaves out."""
    derated = read_slack(derated_path)
    losses = {}
    for port, values in block.items():
        if values[0] not in ("input", "output") or port not in derated:
            continue
        for check, column in (("setup", 1), ("hold", 2)):
            plain, with_derate = number_or_none(values[column]), number_or_none(derated[port][column])
            if plain is None or with_derate is None:
                continue
            key = (group_of(port), check)
            if key not in losses or plain - with_derate > losses[key][1]:
                losses[key] = (port, plain - with_derate)
    for name, _ in GROUPS:
        for check in ("setup", "hold"):
            if (name, check) in losses:
                port, loss = losses[(name, check)]
                print(f"check_liberty: not in the model {corner} {name:7} {check:6} the block's derates take up to "
                      f"{loss:.2f} ps ({port})")


def number_or_none(text):
    try:
        return float(text)
    except ValueError:
        return None


def compare(block_path, model_path, lib_path, corner, derated_path=None, shown=10):
    block = read_slack(block_path)
    model = read_slack(model_path)
    pins, _, _ = read_model(lib_path)
    failures = []
    skipped = []
    worst = {name: {} for name, _ in GROUPS}
    counted = {name: 0 for name, _ in GROUPS}

    if set(block) != set(model):
        failures.append("ports differ: " + " ".join(sorted(set(block) ^ set(model))[:10]))
    for port in sorted(set(block) & set(model)):
        group = group_of(port)
        if group is None:
            failures.append(f"{port} belongs to no port group")
            continue
        direction = block[port][0]
        if direction == "clock":
            # Insertion delay at the registers against the model's clock tree path
            arcs = pins.get(port, {}).get("arcs", {})
            for check, column, arc in (("tree_min", 1, "min_clock_tree_path"), ("tree_max", 2, "max_clock_tree_path")):
                full = number(block[port][column])
                held = model_tree(lib_path, port, arc)
                compare_one(port, group, check, full, held, worst, failures)
            counted[group] += 1
            continue
        arcs = pins.get(port, {}).get("arcs", {})
        for check, column, kinds in (("setup", 1, ("setup_rising", "rising_edge")),
                                     ("hold", 2, ("hold_rising", "rising_edge"))):
            if block[port][column] == "max_delay" and model[port][column] == "max_delay":
                skipped.append(f"{port} {check}")
                continue
            if "max_delay" in (block[port][column], model[port][column]):
                failures.append(f"{port} {check}: only one view bounds it by a maximum delay alone")
                continue
            full = number(block[port][column])
            held = number(model[port][column])
            if full is None and held is None:
                continue
            if full is None or held is None:
                failures.append(f"{port} {check}: {'the block' if full is None else 'the model'} has no path")
                continue
            scale = max((arcs.get(kind, 0.0) for kind in kinds), default=0.0)
            difference = held - full
            tolerance = max(1.0, 0.01 * scale)
            label = f"{check} {'in' if direction == 'input' else 'out'}"
            entry = worst[group].get(label)
            if entry is None or abs(difference) - tolerance > abs(entry[1]) - entry[2]:
                worst[group][label] = (port, difference, tolerance)
            if abs(difference) > tolerance:
                failures.append(f"{port} {check}: model slack {held:.2f} ps, block {full:.2f} ps, "
                                f"difference {difference:+.2f} ps over {tolerance:.2f} ps")
        counted[group] += 1

    print(f"check_liberty: {corner}, model slack against the routed block's, by port group (ps)")
    print(f"check_liberty: {'group':7} {'ports':>5}  {'check':9} {'worst port':24} {'difference':>10} {'allowed':>8}")
    for name, _ in GROUPS:
        if not counted[name]:
            failures.append(f"group {name} has no port in both views")
        for check, (port, difference, tolerance) in sorted(worst[name].items()):
            print(f"check_liberty: {name:7} {counted[name]:5}  {check:9} {port:24} {difference:+10.2f} {tolerance:8.2f}")
    for item in skipped:
        print(f"check_liberty: not compared {corner} {item}: a maximum delay that ignores clock latency bounds it alone, "
              "and every arc of the model holds the clock latency")
    if derated_path:
        ocv_loss(block, derated_path, corner)
    if failures:
        counts = {}
        for failure in failures:
            port, check = failure.split(" ")[0], failure.split(" ")[1].rstrip(":")
            key = (group_of(port) or "none", check, block.get(port, ["?"])[0])
            counts[key] = counts.get(key, 0) + 1
        for (name, check, direction), count in sorted(counts.items()):
            print(f"check_liberty: FAIL {corner} {name} {check} of {direction} ports: {count} over the tolerance")
        for failure in failures[:shown]:
            print(f"check_liberty: FAIL {corner} {failure}")
        if len(failures) > shown:
            print(f"check_liberty: FAIL {corner} and {len(failures) - shown} more, listed by --all")
        return 1
    print(f"check_liberty: PASS {corner}")
    return 0


def model_tree(lib_path, port, arc):
    text = open(lib_path).read()
    start = text.find(f'pin("{port}")')
    end = text.find("\n    }", start)
    block = re.search(rf"timing_type : {arc};.*?values\(\"([^\"]+)\"\)", text[start:end], re.S)
    return float(block.group(1)) if block else None


def compare_one(port, group, check, full, held, worst, failures):
    if full is None or held is None:
        failures.append(f"{port} {check}: {'the block' if full is None else 'the model'} has no value")
        return
    difference = held - full
    tolerance = max(1.0, 0.01 * abs(full))
    entry = worst[group].get(check)
    if entry is None or abs(difference) - tolerance > abs(entry[1]) - entry[2]:
        worst[group][check] = (port, difference, tolerance)
    if abs(difference) > tolerance:
        failures.append(f"{port} {check}: model {held:.2f} ps, block {full:.2f} ps, difference {difference:+.2f} ps "
                        f"over {tolerance:.2f} ps")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--wrapper", nargs=2, metavar=("LIB", "VERILOG"))
    parser.add_argument("--compare", nargs=3, metavar=("BLOCK_TSV", "MODEL_TSV", "LIB"))
    parser.add_argument("--corner", default="")
    parser.add_argument("--derated", help="the block's slack with its derates, reported and not judged")
    parser.add_argument("--all", action="store_true", help="list every port over the tolerance")
    arguments = parser.parse_args()
    if arguments.wrapper:
        write_wrapper(*arguments.wrapper)
        return 0
    if arguments.compare:
        return compare(*arguments.compare, arguments.corner, arguments.derated, 100000 if arguments.all else 10)
    parser.error("give --wrapper or --compare")


if __name__ == "__main__":
    sys.exit(main())
