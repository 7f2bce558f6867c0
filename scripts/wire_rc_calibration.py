#!/usr/bin/env python3
"""Ratios of extracted to estimated wire capacitance and resistance, from the table that
scripts/wire_rc_calibration.tcl writes and the routed design's SPEF.

Usage: wire_rc_calibration.py CALIB_TSV SPEF

Capacitance: extracted wire capacitance over the Steiner estimate with each layer's RC (columns M2, M3, M4).
Resistance: the sum of the SPEF's resistors of a net over its Steiner length (M3 estimate / M3 capacitance per um)
times M3's resistance per um. M3's figures are those of the platform's setRC.tcl. Exits non-zero if a net of the
table is missing from the SPEF or a figure does not parse.
"""
import statistics
import sys

M3_RES_KOHM_PER_UM = 3.63251e-02
M3_CAP_FF_PER_UM = 1.53955e-01


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    table, spef = sys.argv[1], sys.argv[2]
    rows = {}
    for line in open(table):
        name, hpwl, pins, m2, m3, m4, extracted = line.rstrip("\n").split("\t")
        rows[name.replace("\\", "")] = (float(hpwl), int(pins), float(m2), float(m3), float(m4), float(extracted))
    if not rows:
        sys.exit("wire_rc_calibration: empty table")
    index_to_name, resistance = {}, {}
    section, current, r_unit = None, None, None
    with open(spef) as stream:
        for line in stream:
            if line.startswith("*R_UNIT"):
                unit = line.split()
                r_unit = float(unit[1]) * {"OHM": 1e-3, "KOHM": 1.0}[unit[2]]
            elif line.startswith("*NAME_MAP"):
                section = "map"
            elif section == "map" and line.startswith("*") and line[1:2].isdigit():
                index, name = line.split()[:2]
                if name.replace("\\", "") in rows:
                    index_to_name[index] = name.replace("\\", "")
            elif line.startswith("*D_NET"):
                section = None
                current = index_to_name.get(line.split()[1])
                if current:
                    resistance[current] = 0.0
            elif current and line.startswith("*RES"):
                section = "res"
            elif current and (line.startswith("*CAP") or line.startswith("*CONN")):
                section = None
            elif current and line.startswith("*END"):
                current, section = None, None
            elif current and section == "res" and line.strip():
                resistance[current] += float(line.split()[3])
    if r_unit is None:
        sys.exit("wire_rc_calibration: no *R_UNIT in the SPEF")
    missing = [name for name in rows if name not in resistance]
    if missing:
        sys.exit(f"wire_rc_calibration: {len(missing)} nets not in the SPEF, first {missing[0]}")

    def spread(values):
        values = sorted(values)
        return statistics.median(values), values[len(values) // 10], values[9 * len(values) // 10]

    print(f"{len(rows)} nets")
    for column, layer in ((2, "M2"), (3, "M3"), (4, "M4")):
        median, low, high = spread([row[5] / row[column] for row in rows.values()])
        print(f"capacitance extracted/estimate {layer}: median {median:.2f}, 10% {low:.2f}, 90% {high:.2f}")
    ratios = []
    for name, row in rows.items():
        steiner_um = row[3] / M3_CAP_FF_PER_UM
        ratios.append(resistance[name] * r_unit / (steiner_um * M3_RES_KOHM_PER_UM))
    median, low, high = spread(ratios)
    print(f"resistance extracted/estimate M3: median {median:.2f}, 10% {low:.2f}, 90% {high:.2f}")


if __name__ == "__main__":
    main()
