#!/usr/bin/env python3
import argparse
import re
import sys
import tomllib


def read_statements(path):
    with open(path) as handle:
        text = handle.read()
    units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text)
    section = re.search(r"^\s*SPECIALNETS\b.*?;(.*?)^\s*END\s+SPECIALNETS", text, re.S | re.M)
    if not units or not section:
        sys.exit(f"{path}: no UNITS or SPECIALNETS section")
    return int(units.group(1)), section.group(1).split(";")


def parse_wires(statement):
    # Yields (layer, width, points) for each path of one special net.
    tokens = re.findall(r"\(|\)|[^\s()]+", statement)
    index = 0
    layer = None
    width = 0
    points = []
    while index < len(tokens):
        token = tokens[index]
        if token in ("ROUTED", "FIXED", "COVER", "SHIELD", "NEW"):
            if layer and points:
                yield layer, width, points
            if token == "SHIELD":
                index += 1
            layer = tokens[index + 1]
            width = int(tokens[index + 2])
            points = []
            index += 3
        elif token == "(" and layer:
            end = tokens.index(")", index)
            values = tokens[index + 1:end]
            x = points[-1][0] if values[0] == "*" and points else int(values[0])
            y = points[-1][1] if values[1] == "*" and points else int(values[1])
            points.append((x, y))
            index = end + 1
        elif token == "+" and layer and tokens[index + 1] not in ("SHAPE", "MASK", "STYLE"):
            yield layer, width, points
            layer = None
            points = []
            index += 1
        else:
            index += 1
    if layer and points:
        yield layer, width, points


def end_points(points, inset):
    # A point on the centre line, inset from each end of the path.
    result = []
    for (x, y), (next_x, next_y) in ((points[0], points[1]), (points[-1], points[-2])):
        step_x = (next_x > x) - (next_x < x)
        step_y = (next_y > y) - (next_y < y)
        result.append((x + step_x * inset, y + step_y * inset))
    return result


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--layer", default="met5")
    parser.add_argument("--nets", nargs="+", default=["VDD", "VSS"])
    parser.add_argument("--inset", type=float, help="um from each end; default half the wire width")
    parser.add_argument("--compare", metavar="CONFIG", help="fail if the config's [power] sources differ")
    args = parser.parse_args()

    units, statements = read_statements(args.def_file)

    # STRAPS
    sources = {net: [] for net in args.nets}
    for statement in statements:
        name = re.match(r"\s*-\s+(\S+)", statement)
        if not name or name.group(1) not in sources:
            continue
        for layer, width, points in parse_wires(statement):
            if layer != args.layer or len(points) < 2:
                continue
            inset = round(args.inset * units) if args.inset is not None else width // 2
            ends = [(round(x / units, 3), round(y / units, 3)) for x, y in end_points(points, inset)]
            sources[name.group(1)].append(ends)

    for net, places in sources.items():
        if not places:
            sys.exit(f"{args.def_file}: no {args.layer} wires on {net}")

    # COMPARE
    if args.compare:
        with open(args.compare, "rb") as handle:
            listed = tomllib.load(handle).get("power", {}).get("sources", {})
        stale = []
        for net, places in sources.items():
            wanted = sorted([args.layer, x, y] for ends in places for x, y in ends)
            if sorted([layer, float(x), float(y)] for layer, x, y in listed.get(net, [])) != wanted:
                stale.append(net)
        if stale:
            sys.exit(f"{args.compare}: sources of {' '.join(stale)} differ from {args.def_file}")
        print(f"{args.compare}: sources match {args.def_file}")
        return

    # TOML
    for net, places in sources.items():
        places.sort(key=lambda ends: (ends[0][1], ends[0][0]))
        print(f"sources.{net} = [")
        for ends in places:
            print("  " + " ".join(f'["{args.layer}", {x!r}, {y!r}],' for x, y in ends))
        print("]")


if __name__ == "__main__":
    main()
