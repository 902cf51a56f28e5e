#!/usr/bin/env python3
"""Power and area of the cells that the length-field change leaves dead.

Reads the dead gates that flow/length_field.tcl lists in its change file and sums their rows of
the sign-off's power/instances.tsv (workload on the final netlist, the configuration's corner),
and their cells' areas from the cell LEF. Fails if a dead gate has no row, a row does not parse,
a cell has no SIZE in the LEF, or the change file lists no dead gate.
"""
import argparse
import csv
import re
import sys


def dead_gates(change_file):
    text = open(change_file).read()
    match = re.search(r"^set dead_gates \{(.*?)\}$|^set dead_gates (\S+)$", text, re.M)
    if not match:
        sys.exit(f"dead_power: no dead_gates line in {change_file}")
    names = (match.group(1) or match.group(2) or "").split()
    if not names:
        sys.exit(f"dead_power: {change_file} lists no dead gate")
    return names


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--change", required=True, help="length_field.change.tcl")
    parser.add_argument("--instances", required=True, help="the sign-off's power/instances.tsv")
    parser.add_argument("--lef", required=True, help="the standard cells' LEF, for their areas")
    args = parser.parse_args()

    sizes = {}
    lef = open(args.lef).read()
    for match in re.finditer(r"^MACRO (\S+)\s(.*?)^END \1", lef, re.S | re.M):
        size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", match.group(2))
        if size:
            sizes[match.group(1)] = float(size.group(1)) * float(size.group(2))

    names = dead_gates(args.change)
    rows = {}
    with open(args.instances) as table:
        reader = csv.DictReader(table, delimiter="\t")
        for field in ("instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"):
            if field not in (reader.fieldnames or []):
                sys.exit(f"dead_power: {args.instances} has no column {field}")
        for row in reader:
            if row["instance"] in names:
                rows[row["instance"]] = row
    missing = [name for name in names if name not in rows]
    if missing:
        sys.exit(f"dead_power: no power row for {' '.join(missing)}")

    totals = {"internal_w": 0.0, "switching_w": 0.0, "leakage_w": 0.0, "total_w": 0.0}
    area = 0.0
    print(f"{'instance':<18} {'cell':<28} {'dynamic_uW':>10} {'leakage_nW':>10}")
    for name in names:
        row = rows[name]
        try:
            values = {key: float(row[key]) for key in totals}
        except ValueError:
            sys.exit(f"dead_power: row of {name} does not parse")
        for key in totals:
            totals[key] += values[key]
        if row["cell"] not in sizes:
            sys.exit(f"dead_power: no SIZE for {row['cell']} in {args.lef}")
        area += sizes[row["cell"]]
        print(f"{name:<18} {row['cell']:<28} {(values['internal_w'] + values['switching_w']) * 1e6:10.3f} "
              f"{values['leakage_w'] * 1e9:10.3f}")
    print(f"dead_power: {len(names)} dead gates, dynamic {(totals['internal_w'] + totals['switching_w']) * 1e6:.3f} uW "
          f"(internal {totals['internal_w'] * 1e6:.3f}, switching {totals['switching_w'] * 1e6:.3f}), "
          f"leakage {totals['leakage_w'] * 1e9:.3f} nW, total {totals['total_w'] * 1e6:.3f} uW, "
          f"cell area {area:.2f} um2")


if __name__ == "__main__":
    main()
