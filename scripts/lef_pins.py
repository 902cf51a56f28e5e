#!/usr/bin/env python3
"""Compare the outline and signal pins of two LEF abstracts of the block.

A drop-in grade must keep the outline and every pin's direction, use, layer and shape. Prints
one line per difference and exits 1 when there is any, 2 when a file cannot be read or holds
no macro or no pin.
"""
import argparse
import re
import sys


def read_abstract(path):
    try:
        text = open(path).read()
    except OSError as error:
        print(f"lef_pins: {error}")
        sys.exit(2)
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", text, re.M)
    if not size:
        print(f"lef_pins: {path} has no SIZE")
        sys.exit(2)
    pins = {}
    for match in re.finditer(r"^\s*PIN\s+(\S+)\s*\n(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
        name, body = match.groups()
        use = re.search(r"^\s*USE\s+(\S+)\s*;", body, re.M)
        if use and use.group(1) in ("POWER", "GROUND"):
            continue
        direction = re.search(r"^\s*DIRECTION\s+(\S+)\s*;", body, re.M)
        shapes = []
        layer = None
        for line in body.splitlines():
            found = re.match(r"^\s*LAYER\s+(\S+)\s*;", line)
            if found:
                layer = found.group(1)
            found = re.match(r"^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;", line)
            if found:
                shapes.append((layer, *(round(float(value), 4) for value in found.groups())))
        pins[name] = (direction.group(1) if direction else None, use.group(1) if use else None, sorted(shapes))
    if not pins:
        print(f"lef_pins: {path} has no signal pin")
        sys.exit(2)
    return (float(size.group(1)), float(size.group(2))), pins


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("reference", help="the abstract whose pins and outline must be kept")
    parser.add_argument("candidate", help="the new abstract")
    args = parser.parse_args()

    reference_size, reference_pins = read_abstract(args.reference)
    candidate_size, candidate_pins = read_abstract(args.candidate)
    faults = []
    if reference_size != candidate_size:
        faults.append(f"outline {candidate_size[0]} x {candidate_size[1]}, not {reference_size[0]} x {reference_size[1]}")
    for name in sorted(set(reference_pins) | set(candidate_pins)):
        if name not in candidate_pins:
            faults.append(f"{name}: missing")
        elif name not in reference_pins:
            faults.append(f"{name}: not in {args.reference}")
        elif reference_pins[name] != candidate_pins[name]:
            faults.append(f"{name}: {candidate_pins[name]}, not {reference_pins[name]}")
    for fault in faults:
        print(f"lef_pins: {fault}")
    print(f"lef_pins: outline and {len(reference_pins)} signal pins of {args.reference} against {args.candidate}: "
          f"{len(faults)} differences")
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()
