#!/usr/bin/env python3
"""Group the failing endpoints that scripts/core100_paths.tcl wrote by cause.

Each table row is one endpoint's worst path. The classes follow runs/core100.rst; a row is
put in the first class whose rule matches, and the rules are tried in the order below. The
output gives, for each class, the count, WNS and TNS, and the worst path split into
clock-to-output, logic cells, repeaters (buffers and inverters), wires, clock skew and setup.
It exits 2 when a table cannot be read or has a row it cannot parse, so that an empty or
broken run never reads as no failing endpoint.
"""
import argparse
import csv
import re
import sys

COLUMNS = ["slack", "check", "start", "end", "start_clock", "end_clock", "exception", "launch",
           "capture", "skew", "setup", "clk_q", "cells_ns", "repeaters_ns", "wires_ns", "cells",
           "length_um", "x0", "y0", "x1", "y1"]

# A quarter of the strip: how far a buffered wire may run between registers at 10 ns
# (the specification's timing section for the grade).
QUARTER_STRIP_UM = 5856.72 / 4


def unit(pin):
    """The unit of a pin: the first level of its hierarchical name."""
    return re.split(r"[./]", pin, maxsplit=1)[0]


def sram_port_register(pin):
    return re.search(r"\.(pool|pcs|pms|tpl)_p[01]_(addr|wdata|wmask|csb|web)\b", pin) is not None


CLASSES = [
    ("reset recovery and removal", lambda r: r["check"] in ("recovery", "removal")),
    ("crossings' max-delay budgets", lambda r: r["exception"] == "max_delay"),
    ("config read-back", lambda r: re.search(r"\b(cfg_rdata|resp_rdata)\b", r["end"]) is not None
     or ".bus_addr" in r["start"]),
    ("SRAM half-cycle reads", lambda r: "u_macro/dout" in r["start"]),
    ("SRAM address and write paths", lambda r: "u_macro/" in r["end"] or sram_port_register(r["end"])),
    ("SRAM read data onward", lambda r: re.search(r"u_ram\.p[01]_rdata", r["start"]) is not None),
    ("clock-gate enables", lambda r: "u_gate" in r["end"]),
    ("builder checksum and length", lambda r: r["end"].startswith("u_builder.")
     and re.search(r"\.(checksum|words_left|udp_length|packets_out|packet_page|control_high)", r["end"])
     is not None),
    ("extractor byte-position loop", lambda r: r["start"].startswith("u_extractor.")
     and r["end"].startswith("u_extractor.")),
    ("unit-to-unit wires along the strip", lambda r: unit(r["start"]) != unit(r["end"])
     or float(r["length_um"]) > QUARTER_STRIP_UM),
    ("logic depth inside a unit", lambda r: True),
]


def read_table(path):
    try:
        with open(path) as handle:
            reader = csv.DictReader(handle, delimiter="\t")
            if reader.fieldnames != COLUMNS:
                print(f"core100_classes: {path} has columns {reader.fieldnames}, not {COLUMNS}", file=sys.stderr)
                sys.exit(2)
            rows = list(reader)
    except OSError as error:
        print(f"core100_classes: {error}", file=sys.stderr)
        sys.exit(2)
    for number, row in enumerate(rows, 2):
        try:
            for key in ("slack", "skew", "setup", "clk_q", "cells_ns", "repeaters_ns", "wires_ns", "length_um"):
                float(row[key])
        except (TypeError, ValueError):
            print(f"core100_classes: {path} line {number} cannot be read", file=sys.stderr)
            sys.exit(2)
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("tables", nargs="+", help="path tables of one run, one per mode and corner")
    parser.add_argument("--run", required=True, help="the run's name, printed with the table")
    args = parser.parse_args()

    found = {name: [] for name, _ in CLASSES}
    for path in args.tables:
        for row in read_table(path):
            row["table"] = path
            for name, rule in CLASSES:
                if rule(row):
                    found[name].append(row)
                    break

    total = sum(len(rows) for rows in found.values())
    print(f"run {args.run}: {total} failing endpoints in {len(args.tables)} tables")
    print(f"{'class':36} {'count':>5} {'WNS':>7} {'TNS':>8}")
    for name, _ in CLASSES:
        rows = found[name]
        if rows:
            slacks = [float(r["slack"]) for r in rows]
            print(f"{name:36} {len(rows):5d} {min(slacks):7.3f} {sum(slacks):8.3f}")
        else:
            print(f"{name:36} {0:5d} {'-':>7} {'-':>8}")
    print()
    print("worst path of each class (ns; skew as the timer gives it, the late launch latency less the early capture latency, which a setup path loses)")
    for name, _ in CLASSES:
        rows = found[name]
        if not rows:
            continue
        worst = min(rows, key=lambda r: float(r["slack"]))
        print(f"{name}: {worst['slack']} ns, {worst['check']}, {worst['start']} -> {worst['end']}")
        print(f"  clock-to-output {worst['clk_q']}, logic {worst['cells_ns']} in {worst['cells']} cells, "
              f"repeaters {worst['repeaters_ns']}, wires {worst['wires_ns']}, skew {worst['skew']}, "
              f"setup {worst['setup']}, path {worst['length_um']} um, "
              f"from ({worst['x0']}, {worst['y0']}) to ({worst['x1']}, {worst['y1']})")


if __name__ == "__main__":
    main()
