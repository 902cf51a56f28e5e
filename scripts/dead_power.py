#!/usr/bin/env python3
"""Power of the cells that the length-field change leaves dead, from a sign-off power report.

Reads the dead gates that flow/length_field.tcl lists in its change file and sums their rows of
the sign-off's power/instances.tsv (workload on the final netlist, the configuration's corner).
Fails if a dead gate has no row, a row does not parse, or the change file lists no dead gate.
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
    args = parser.parse_args()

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
    print(f"{'instance':<18} {'cell':<28} {'dynamic_uW':>10} {'leakage_nW':>10}")
    for name in names:
        row = rows[name]
        try:
            values = {key: float(row[key]) for key in totals}
        except ValueError:
            sys.exit(f"dead_power: row of {name} does not parse")
        for key in totals:
            totals[key] += values[key]
        print(f"{name:<18} {row['cell']:<28} {(values['internal_w'] + values['switching_w']) * 1e6:10.3f} "
              f"{values['leakage_w'] * 1e9:10.3f}")
    print(f"dead_power: {len(names)} dead gates, dynamic {(totals['internal_w'] + totals['switching_w']) * 1e6:.3f} uW "
          f"(internal {totals['internal_w'] * 1e6:.3f}, switching {totals['switching_w'] * 1e6:.3f}), "
          f"leakage {totals['leakage_w'] * 1e9:.3f} nW, total {totals['total_w'] * 1e6:.3f} uW")


if __name__ == "__main__":
    main()
